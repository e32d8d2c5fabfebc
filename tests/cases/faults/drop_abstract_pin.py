#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Remove one pin from an abstract LEF, in place.")
    parser.add_argument("lef", type=Path)
    parser.add_argument("pin")
    args = parser.parse_args()
    text = args.lef.read_text()

    block = re.search(rf"^\s*PIN {re.escape(args.pin)}\n.*?^\s*END {re.escape(args.pin)}\n", text, re.S | re.M)
    if not block:
        print(f"{args.lef}: no pin {args.pin}")
        return 1
    args.lef.write_text(text[:block.start()] + text[block.end():])
    print(f"pin {args.pin} removed from {args.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
