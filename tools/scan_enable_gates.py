#!/usr/bin/env python3
"""Tie the test enable of every clock gate that synthesis inferred to the scan enable port.

Synthesis ties SE of its own gates low through a tie cell. In shift mode every gate must pass the
clock, as the instantiated root gates do, so those SE pins move to the scan enable. Any SE on a net
that is neither the scan enable nor a tie-low output stops the script.
"""

import argparse
import re
import sys

GATE = re.compile(r"^\s*(ICGx\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
TIE_LOW = re.compile(r"^\s*TIELOx\w+_ASAP7_75t_\w+\s+\S+\s*\(\s*\.L\(([^)]+)\)\s*\);", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--port", default="scan_en")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()

    low = {net.strip() for net in TIE_LOW.findall(text)}
    moved, kept, pieces, at = 0, 0, [], 0
    for gate in GATE.finditer(text):
        pins = gate[3]
        enable = re.search(r"\.SE\(([^)]*)\)", pins)
        if not enable:
            sys.exit(f"scan_enable_gates: {gate[2]} ({gate[1]}) has no SE connection")
        net = enable[1].strip()
        if net == args.port:
            kept += 1
            continue
        if net not in low:
            sys.exit(f"scan_enable_gates: {gate[2]} has SE on {net}, which is neither {args.port} nor tied low")
        start = gate.start(3) + enable.start(1)
        pieces += [text[at:start], args.port]
        at = gate.start(3) + enable.end(1)
        moved += 1
    pieces.append(text[at:])

    with open(args.netlist, "w") as target:
        target.write("".join(pieces))
    print(f"scan_enable_gates: {moved} inferred gates moved to {args.port}, {kept} already on it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
