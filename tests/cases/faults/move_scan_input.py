#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def main():
    parser = argparse.ArgumentParser(description="Move one SI connection of a stitched netlist, in place.")
    parser.add_argument("netlist", type=Path)
    args = parser.parse_args()
    text = args.netlist.read_text()

    # SCAN FLOPS BY OUTPUT NET
    flops = []
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        flops.append((match.group(2), pins, match.span(3)))
    driver = {pins.get("QN"): (name, pins) for name, pins, _ in flops}

    # A flop whose two predecessors are both scan flops takes the SI net of the nearer one,
    # so that one leaves its chain. The middle candidate keeps away from chain ends.
    candidates = [(name, pins, span, driver[pins["SI"]]) for name, pins, span in flops
                  if pins.get("SI") in driver and driver[pins["SI"]][1].get("SI") in driver]
    if not candidates:
        print(f"{args.netlist}: no scan flop with two scan flops ahead of it")
        return 1
    name, pins, span, (skipped, skipped_pins) = candidates[len(candidates) // 2]

    body = text[span[0]:span[1]]
    moved = re.sub(r"\.SI\s*\(\s*" + re.escape(pins["SI"]) + r"\s*\)", lambda _: f".SI({skipped_pins['SI']} )", body, count=1)
    args.netlist.write_text(text[:span[0]] + moved + text[span[1]:])
    print(f"{name} takes the SI net of {skipped}, which leaves its chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
