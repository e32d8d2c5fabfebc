#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path


class ChangeError(Exception):
    pass


def largest_group(plan_path):
    with open(plan_path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "gate" not in rows[0]:
        raise ChangeError(f"{plan_path} has no gate column")
    groups = Counter(row["gate"] for row in rows if row["clock"] == "clk")
    if not groups:
        raise ChangeError(f"{plan_path} lists no group on clk")
    return groups.most_common(1)[0]


# The metal-only change moves the gate's enable from its anchor's tie to the anchor's TIEHI.
# In the netlist that is the enable on a constant 1.
def turn_on(text, cluster):
    gate = f"spare_{cluster}_gate"
    pattern = re.compile(r"(\bICGx\w+\s+" + re.escape(gate) + r"\s*\([^;]*?\.ENA\()\s*spare_" + cluster + r"_zero\s*(\))", re.S)
    changed, count = pattern.subn(r"\g<1>1'b1\g<2>", text)
    if count != 1:
        raise ChangeError(f"{gate} with its enable on spare_{cluster}_zero found {count} times")
    return changed


def main():
    parser = argparse.ArgumentParser(description="Copy a routed netlist with one spare group's clock gate turned on.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True, help="the spare cluster table of the layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        cluster, clusters = largest_group(args.plan)
        text = turn_on(Path(args.netlist).read_text(), cluster)
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    except (ChangeError, OSError, KeyError) as error:
        print(f"FAIL spare group on: {error}")
        return 1
    print(f"spare group on: spare_{cluster}_gate enabled, {clusters} clusters, netlist {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
