#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced group")


def shorten(values, picoseconds):
    return re.sub(r"[0-9.]+", lambda number: f"{float(number.group()) - picoseconds:.2f}", values)


def main():
    parser = argparse.ArgumentParser(description="Make one output's latest clock-to-output shorter in a timing view, in place.")
    parser.add_argument("view", type=Path)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--ps", type=float, required=True)
    args = parser.parse_args()
    text = args.view.read_text()

    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        print(f"{args.view}: time unit is not 1ps")
        return 1
    pin = re.search(rf'pin\("{re.escape(args.pin)}"\)\s*\{{', text)
    if not pin:
        print(f"{args.view}: no pin {args.pin}")
        return 1
    pin_end = group_end(text, pin.end() - 1)

    # The late arc is the clock edge group without an sdf_cond; the early one carries it.
    for timing in re.finditer(r"timing\(\)\s*\{", text[:pin_end]):
        if timing.start() < pin.start():
            continue
        end = group_end(text, timing.end() - 1)
        body = text[timing.start():end]
        if "timing_type : rising_edge" not in body or "sdf_cond" in body:
            continue
        changed = re.sub(r"(cell_(?:rise|fall)\(\w+\)\s*\{\s*values\()([^)]*)",
                         lambda match: match.group(1) + shorten(match.group(2), args.ps), body)
        if changed == body:
            break
        args.view.write_text(text[:timing.start()] + changed + text[end:])
        print(f"{args.pin}: latest clock-to-output {args.ps:g} ps shorter in {args.view}")
        return 0
    print(f"{args.view}: no late clock edge arc at {args.pin}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
