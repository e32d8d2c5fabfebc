#!/usr/bin/env python3
import argparse
import csv
import re
import sys


class SpreadError(Exception):
    pass


def read_flow(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SpreadError(f"no endpoints in {path}")
    return {row["endpoint"]: float(row["slack_ps"]) for row in rows}


# Clock periods in ps from a constraints file's create_clock lines.
def constraint_periods(path):
    with open(path) as handle:
        text = handle.read()
    periods = {name: float(period) for name, period in re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", text)}
    if not periods:
        raise SpreadError(f"no create_clock with a period in {path}")
    return periods


# Sign-off's timing facts: rows of "slack min hold <flag> <ns> <endpoint> <startpoint>", the
# constraints file of each exception as "call <command> <file>:<line>", and "clock <name> <ns>".
def read_signoff(path):
    slacks = {}
    starts = {}
    files = set()
    periods = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "call" and len(fields) > 2:
                files.add(fields[2].rsplit(":", 1)[0])
            elif fields[0] == "clock" and len(fields) > 2:
                periods[fields[1]] = float(fields[2]) * 1000
            if fields[:3] != ["slack", "min", "hold"]:
                continue
            if len(fields) < 6:
                raise SpreadError(f"{path}: unread hold row '{line.strip()}'")
            slack = float(fields[4]) * 1000
            if fields[5] not in slacks or slack < slacks[fields[5]]:
                slacks[fields[5]] = slack
                starts[fields[5]] = fields[6] if len(fields) > 6 else ""
    if not slacks:
        raise SpreadError(f"no hold rows in {path}")
    return slacks, starts, files, periods


# Both levels share the top module's instance names, so a file of the other level would pair by
# name. It is told apart by the constraints file that sign-off read and by the clock periods.
def check_level(path, files, periods, constraints, expected):
    if not files:
        raise SpreadError(f"{path} names no constraints file, so its level cannot be told")
    if not any(name == constraints or name.endswith("/" + constraints) for name in files):
        raise SpreadError(f"{path} was timed with {', '.join(sorted(files))}, not this level's {constraints}")
    for clock, period in sorted(expected.items()):
        if clock not in periods:
            raise SpreadError(f"{path} has no period for clock {clock}")
        if abs(periods[clock] - period) > 0.5:
            raise SpreadError(f"{path} times {clock} at {periods[clock]:g} ps, not at this level's {period:g} ps")


# A start point without a pin is a port, so its endpoint is a port flop.
def endpoint_class(name, start):
    if "u_macro/" in name:
        return "SRAM inputs"
    if name.endswith("/SI"):
        return "shift SI"
    if start and "/" not in start:
        return "port flops"
    return "flop D and others"


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def spread(label, flow, other, starts, margin, band):
    near = {}
    for name, slack in flow.items():
        if name in other and margin <= slack < margin + band:
            near.setdefault(endpoint_class(name, starts.get(name)), []).append(slack - other[name])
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
    parser.add_argument("--signoff", required=True, help="sign-off's timing facts of the same corner at this level")
    parser.add_argument("--constraints", required=True, help="this level's functional constraints, which sign-off must have read")
    parser.add_argument("--margin", type=float, required=True, help="the flow's hold margin, ps")
    parser.add_argument("--band", type=float, default=10.0, help="endpoints up to this far above the margin, ps")
    args = parser.parse_args()

    try:
        estimate = read_flow(args.estimate)
        extracted = read_flow(args.extracted)
        signoff, starts, files, periods = read_signoff(args.signoff)
        check_level(args.signoff, files, periods, args.constraints, constraint_periods(args.constraints))
        print(f"sign-off: {len(signoff)} hold endpoints in {args.signoff}, timed with {args.constraints}")
        spread("global route minus extraction", estimate, extracted, starts, args.margin, args.band)
        spread("global route minus sign-off", estimate, signoff, starts, args.margin, args.band)
        spread("extraction minus sign-off", extracted, signoff, starts, args.margin, args.band)
    except (OSError, ValueError, SpreadError) as error:
        print(f"FAIL hold spread: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
