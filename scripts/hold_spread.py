#!/usr/bin/env python3
import argparse
import csv
import sys


class SpreadError(Exception):
    pass


def read_flow(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SpreadError(f"no endpoints in {path}")
    return {row["endpoint"]: float(row["slack_ps"]) for row in rows}


# Sign-off's timing facts: rows of "slack min hold <flag> <ns> <endpoint> <startpoint>".
def read_signoff(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "min", "hold"]:
                continue
            if len(fields) < 6:
                raise SpreadError(f"{path}: unread hold row '{line.strip()}'")
            slack = float(fields[4]) * 1000
            slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        raise SpreadError(f"no hold rows in {path}")
    return slacks


def endpoint_class(name):
    if "u_macro/" in name:
        return "SRAM inputs"
    if name.endswith("/SI"):
        return "shift SI"
    return "flop D and others"


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def spread(label, flow, other, margin, band):
    near = {}
    for name, slack in flow.items():
        if name in other and margin <= slack < margin + band:
            near.setdefault(endpoint_class(name), []).append(slack - other[name])
    if not near:
        raise SpreadError(f"{label}: no common endpoint within {band:g} ps above the {margin:g} ps margin")
    print(f"{label}, ps, at endpoints {margin:g} to {margin + band:g} ps on the first:")
    for name in sorted(near) + ["all"]:
        values = sorted(near[name] if name != "all" else [v for group in near.values() for v in group])
        print(f"  {name:<20} {len(values):>5}  min {values[0]:+6.1f}  median {percentile(values, 0.5):+6.1f}"
              f"  99% {percentile(values, 0.99):+6.1f}  max {values[-1]:+6.1f}")


def main():
    parser = argparse.ArgumentParser(description="Spread of hold slack between the flow's timing and sign-off's.")
    parser.add_argument("--estimate", required=True, help="endpoint slacks on global route's estimate")
    parser.add_argument("--extracted", required=True, help="endpoint slacks on the flow's extraction")
    parser.add_argument("--signoff", help="sign-off's timing facts of the fast corner, if it has run")
    parser.add_argument("--margin", type=float, required=True, help="the flow's hold margin, ps")
    parser.add_argument("--band", type=float, default=10.0, help="endpoints up to this far above the margin, ps")
    args = parser.parse_args()

    try:
        estimate = read_flow(args.estimate)
        extracted = read_flow(args.extracted)
        spread("global route minus extraction", estimate, extracted, args.margin, args.band)
        if args.signoff:
            signoff = read_signoff(args.signoff)
            spread("global route minus sign-off", estimate, signoff, args.margin, args.band)
            spread("extraction minus sign-off", extracted, signoff, args.margin, args.band)
    except (OSError, ValueError, SpreadError) as error:
        print(f"FAIL hold spread: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
