#!/usr/bin/env python3
import argparse
import csv
import sys


def read_slacks(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"FAIL hold spread: no endpoints in {path}")
    return {row["endpoint"]: float(row["slack_ps"]) for row in rows}


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description="Spread of hold slack between a stage's wire estimate and extracted wires.")
    parser.add_argument("--estimate", required=True, help="endpoint slacks on the stage's wire estimate")
    parser.add_argument("--extracted", required=True, help="endpoint slacks on extracted wires")
    parser.add_argument("--margin", type=float, required=True, help="the hold margin of the stage, ps")
    parser.add_argument("--band", type=float, default=10.0, help="endpoints up to this far above the margin, ps")
    args = parser.parse_args()

    estimate = read_slacks(args.estimate)
    extracted = read_slacks(args.extracted)
    common = [name for name in estimate if name in extracted]
    near = sorted(estimate[name] - extracted[name] for name in common
                  if args.margin <= estimate[name] < args.margin + args.band)
    if not near:
        print(f"FAIL hold spread: no common endpoint within {args.band} ps above the {args.margin} ps margin")
        return 1
    print(f"hold spread: {len(common)} endpoints in both, {len(near)} within {args.band:g} ps above the "
          f"{args.margin:g} ps margin")
    print("estimate minus extracted, ps: " + ", ".join(
        f"{label} {value:+.1f}" for label, value in (
            ("min", near[0]), ("median", percentile(near, 0.5)), ("99%", percentile(near, 0.99)), ("max", near[-1]))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
