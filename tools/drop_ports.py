#!/usr/bin/env python3
"""Copy a flat netlist with some outputs of its top turned into plain wires."""

import argparse
import re
import sys


def drop(text, top, ports):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"drop_ports: no module {top}")
    names = [name.strip() for name in header[1].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"drop_ports: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body = text[header.end():]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"drop_ports: {port} is not declared as an output of {top}")
    return text[:header.start()] + f"module {top}({kept});" + body


# An instance named after the register that it holds, written as an escaped identifier.
def rename(text, pairs):
    for pair in pairs:
        old, _, new = pair.partition("=")
        if not new:
            raise SystemExit(f"drop_ports: rename {pair!r} is not OLD=NEW")
        pattern = rf"(^\s*\w+\s+)\\?{re.escape(old)}(\s)"
        text, count = re.subn(pattern, lambda match: f"{match[1]}\\{new} {match[2]}", text, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"drop_ports: no instance {old} to rename")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                        help="give an instance another name, such as a spare flop the register that it holds")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(rename(drop(text, args.top, args.port), args.rename))
    return 0


if __name__ == "__main__":
    sys.exit(main())
