#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Make the latest register of one clock in an arrival table later, in place.")
    parser.add_argument("report", type=Path)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--late-ps", type=float, default=100.0)
    args = parser.parse_args()

    with args.report.open() as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    header, body = rows[0], rows[1:]
    clock, pin, early, late = (header.index(name) for name in ("clock", "pin", "early_ps", "late_ps"))
    # Spare flops behind a gate that is off have no arrival.
    members = [row for row in body if row[clock] == args.clock and row[early] != "off"]
    if not members:
        print(f"{args.report}: no register of {args.clock}")
        return 1

    row = max(members, key=lambda row: float(row[early]) + float(row[late]))
    for column in (early, late):
        row[column] = f"{float(row[column]) + args.late_ps:.2f}"
    with args.report.open("w", newline="") as handle:
        csv.writer(handle, delimiter="\t", lineterminator="\n").writerows(rows)
    print(f"{row[pin]} arrives {args.late_ps:g} ps later, at {row[early]} to {row[late]} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
