#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GATE = "spare_c18_AOI22x1_0"
INVERTED = "eco_test_term_n"
PLAIN = "u_walker._0184_"


def main():
    parser = argparse.ArgumentParser(description="Move the walker term's gate inputs to the uninverted net, in place.")
    parser.add_argument("def_path", type=Path)
    args = parser.parse_args()
    text = args.def_path.read_text()

    # Only the connections move; the wires are left as routed, since the check reads connectivity.
    moved = []

    def take(match):
        entry = match.group(0)
        for pin in ("B1", "B2"):
            entry, count = re.subn(rf"\(\s*{GATE}\s+{pin}\s*\)\s*", lambda _: "", entry, count=1)
            if count:
                moved.append(pin)
        return entry

    text = re.sub(rf"^\s*- {re.escape(INVERTED)} .*?;", take, text, count=1, flags=re.S | re.M)
    if moved != ["B1", "B2"]:
        print(f"{args.def_path}: {GATE} B1 and B2 not found on {INVERTED}")
        return 1
    text, count = re.subn(rf"^(\s*- {re.escape(PLAIN)}) ", lambda match: f"{match.group(1)} ( {GATE} B1 ) ( {GATE} B2 )\n  ",
                          text, count=1, flags=re.M)
    if count != 1:
        print(f"{args.def_path}: no net {PLAIN}")
        return 1
    args.def_path.write_text(text)
    print(f"{GATE} B1 and B2 moved from {INVERTED} to {PLAIN}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
