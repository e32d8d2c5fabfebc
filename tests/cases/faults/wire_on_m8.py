#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Add a 2 um wire on M8 to the first routed signal net of a DEF, in place.")
    parser.add_argument("def_path", type=Path)
    args = parser.parse_args()
    text = args.def_path.read_text()

    section = re.search(r"^NETS \d+ ;\n", text, re.M)
    route = re.compile(r"^(\s*\+ ROUTED M\d+ \( (-?\d+) (-?\d+) \).*)$", re.M).search(text, section.end()) if section else None
    if not route:
        print(f"{args.def_path}: no routed signal net")
        return 1

    x, y = int(route.group(2)), int(route.group(3))
    wire = f"\n      NEW M8 ( {x} {y} ) ( {x + 2000} * )"
    args.def_path.write_text(text[:route.end()] + wire + text[route.end():])
    net = text.rfind("\n    - ", 0, route.start())
    print(f"M8 wire at ({x}, {y}) on net {text[net:].split()[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
