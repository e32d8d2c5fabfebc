#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def net_statements(text):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        return None
    return start.end(), end.start()


def main():
    parser = argparse.ArgumentParser(description="Move a turned-on spare gate's enable back to its anchor's tie, in place.")
    parser.add_argument("def_path", type=Path)
    parser.add_argument("--gate", help="the gate to turn off (default: the first gate whose enable is on a TIEHI)")
    args = parser.parse_args()

    text = args.def_path.read_text()
    bounds = net_statements(text)
    if bounds is None:
        print(f"{args.def_path}: no NETS section")
        return 1
    body = text[bounds[0]:bounds[1]]
    statements = re.split(r"(?<=;)\n", body)

    # The gate whose enable shares a net with a TIEHI of its own cluster
    gate = None
    for statement in statements:
        match = re.search(r"\( (spare_(c\d+)_gate) ENA \)", statement)
        if match and f"( spare_{match.group(2)}_TIEHIx1_0 H )" in statement:
            if args.gate in (None, match.group(1)):
                gate, anchor = match.group(1), match.group(2)
                break
    if gate is None:
        print(f"{args.def_path}: no spare gate with its enable on its TIEHI{' named ' + args.gate if args.gate else ''}")
        return 1

    pin = f"( {gate} ENA )"
    zero = re.compile(rf"^(\s*- spare_{anchor}_zero )")
    moved = taken = False
    for index, statement in enumerate(statements):
        if pin in statement and not taken:
            statements[index] = statement.replace(f" {pin}", "", 1)
            taken = True
        elif zero.match(statement) and not moved:
            statements[index] = zero.sub(rf"\g<1>{pin} ", statement, count=1)
            moved = True
    if not (taken and moved):
        print(f"{args.def_path}: {gate}/ENA or spare_{anchor}_zero not found")
        return 1

    args.def_path.write_text(text[:bounds[0]] + "\n".join(statements) + text[bounds[1]:])
    print(f"{gate}/ENA moved back to spare_{anchor}_zero, so its group is off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
