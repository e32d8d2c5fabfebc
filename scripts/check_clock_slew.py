#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# The layout's corners and the names that the constraints give them.
CORNERS = {"slow": "SS", "fast": "FF"}
CLOCKS = ("clk", "hclk")
COLUMNS = ["corner", "clock", "pin", "behind", "slew_ps"]
LIMITS = re.compile(r"^set clock_transition_limits \{([^}]*)\}", re.M)


class ReportError(Exception):
    pass


def read_limits(path, corners=CORNERS):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path} not found")
    match = LIMITS.search(path.read_text())
    if not match:
        raise ReportError(f"{path} sets no clock_transition_limits")
    words = match.group(1).split()
    if len(words) % 2:
        raise ReportError(f"{path}: clock_transition_limits is not a list of corners and limits")
    limits = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    missing = [name for name in corners.values() if name not in limits]
    if missing:
        raise ReportError(f"{path}: no clock transition limit for {', '.join(missing)}")
    return limits


def read_report(path, corner):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path} not found")
    with path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != COLUMNS:
            raise ReportError(f"{path}: header is not {COLUMNS}")
        rows = []
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise ReportError(f"{path}:{number}: {len(row)} fields")
            if row[0] != corner:
                raise ReportError(f"{path}:{number}: corner {row[0]}, expected {corner}")
            try:
                rows.append((row[1], row[2], float(row[4]), row[3]))
            except ValueError:
                raise ReportError(f"{path}:{number}: unread slew {row[4]}") from None
    absent = [clock for clock in CLOCKS if not any(item[0] == clock for item in rows)]
    if absent:
        raise ReportError(f"{path}: no clock-path pin of {', '.join(absent)}")
    return rows


# Spare gates that a metal-only change turned on, and the clusters of each gate's group.
def read_groups(groups_path, plan_path, units=()):
    if groups_path is None:
        return {}
    if plan_path is None:
        raise ReportError("--groups-on needs --plan")
    for path in (groups_path, plan_path):
        if not Path(path).is_file():
            raise ReportError(f"{path} not found")
    with open(plan_path) as handle:
        plan = list(csv.DictReader(handle, delimiter="\t"))
    if not plan or "cluster" not in plan[0] or "gate" not in plan[0]:
        raise ReportError(f"{plan_path} has no cluster and gate columns")
    # One gate a line, or the stage's table with a gate column
    lines = Path(groups_path).read_text().splitlines()
    column = None
    if lines and "\t" in lines[0]:
        header = lines[0].split("\t")
        if "gate" not in header:
            raise ReportError(f"{groups_path}: no gate column in {header}")
        column = header.index("gate")
        lines = [""] + lines[1:]
    groups = {}
    for number, line in enumerate(lines, 1):
        if column is not None and line:
            fields = line.split("\t")
            if len(fields) <= column:
                raise ReportError(f"{groups_path}:{number}: {len(fields)} fields")
            line = fields[column]
        name = line.strip()
        if not name or name.startswith("#"):
            continue
        match = re.fullmatch(r"spare_(c\d+)_gate", name)
        if not match:
            raise ReportError(f"{groups_path}:{number}: {name} is no spare gate")
        clusters = [row["cluster"] for row in plan if row["gate"] == match.group(1)]
        if not clusters:
            raise ReportError(f"{groups_path}:{number}: {name} anchors no group of {plan_path}")
        if units:
            groups.update({f"{unit}/{name}": clusters for unit in units})
        else:
            groups[name] = clusters
    return groups


# Problems with the clock-path pins of each group that is on: the gate's own pins and a flop in
# every cluster of the group must be listed behind it.
def group_pins(rows, groups):
    problems = []
    counts = {"gates": 0, "flops": 0, "tree": 0}
    for gate, clusters in sorted(groups.items()):
        # A unit's gate carries the unit's instance path, and so do the flops of its group.
        prefix = gate.rpartition("/")[0] + "/" if "/" in gate else ""
        pins = [row[1] for row in rows if row[3] == gate]
        for pin in (f"{gate}/CLK", f"{gate}/GCLK"):
            if pin not in pins:
                problems.append(f"{pin} is not listed")
        flops = [pin for pin in pins if pin.endswith("/CLK") and not pin.startswith(f"{gate}/")]
        for cluster in clusters:
            if not any(pin.startswith(f"{prefix}spare_{cluster}_") for pin in flops):
                problems.append(f"no flop clock pin of cluster {cluster} behind {gate}")
        counts["gates"] += sum(pin.startswith(f"{gate}/") for pin in pins)
        counts["flops"] += len(flops)
        counts["tree"] += len(pins) - len(flops) - sum(pin.startswith(f"{gate}/") for pin in pins)
    return problems, counts


def main():
    parser = argparse.ArgumentParser(description="Hold every clock-path pin's slew to the constraints' limit at its corner.")
    parser.add_argument("--constraints", required=True, help="the constraints that set clock_transition_limits")
    parser.add_argument("--reports", nargs="+", required=True, help="CORNER=PATH for the slow and fast corners")
    parser.add_argument("--groups-on", help="spare gates turned on by a metal-only change, one a line (none if not given)")
    parser.add_argument("--plan", help="the spare cluster table, which gives each cluster's gate")
    parser.add_argument("--units", nargs="+", default=[],
                        help="hardened units timed flat inside the design: their trees are reported apart, each must be"
                             " reached by both clocks, and each holds the spare groups turned on")
    parser.add_argument("--corners", nargs="+", help="the reports' corner names, each also its name in the limits"
                                                     " (default slow and fast, for SS and FF)")
    args = parser.parse_args()

    corners = {name: name for name in args.corners} if args.corners else CORNERS
    try:
        limits = read_limits(args.constraints, corners)
        reports = dict(item.split("=", 1) for item in args.reports)
        missing = [corner for corner in corners if corner not in reports]
        if missing:
            raise ReportError(f"no report for corner {', '.join(missing)}")
        tables = {corner: read_report(reports[corner], corner) for corner in corners}
        groups = read_groups(args.groups_on, args.plan, args.units)
    except (ReportError, ValueError, OSError) as error:
        print(f"FAIL check_clock_slew could not run: {error}")
        return 1

    failed = 0
    for corner, rows in tables.items():
        limit = limits[corners[corner]]
        for clock in CLOCKS:
            members = [row for row in rows if row[0] == clock]
            worst = max(members, key=lambda row: row[2])
            over = [row for row in members if row[2] > limit]
            status = "FAIL" if over else "PASS"
            failed += bool(over)
            print(f"{status} clock slew {corner} {clock}: worst {worst[2]:.1f} ps at {worst[1]} (at most {limit:g}),"
                  f" {len(over)} of {len(members)} clock-path pins over")
            # The top's own tree, with the unit pins that it drives, and each unit's tree
            for part in ["top"] + args.units:
                inside = [row for row in members if row[1].startswith(f"{part}/")]
                own = inside if part != "top" else [row for row in members
                                                     if not any(row[1].startswith(f"{unit}/") for unit in args.units)]
                if not args.units:
                    break
                if not own:
                    failed += 1
                    print(f"FAIL clock slew {corner} {clock} {part}: no clock-path pin")
                    continue
                part_worst = max(own, key=lambda row: row[2])
                print(f"  {corner} {clock} {part}: worst {part_worst[2]:.1f} ps at {part_worst[1]},"
                      f" {sum(row[2] > limit for row in own)} of {len(own)} pins over")
        if groups:
            problems, counts = group_pins(rows, groups)
            members = [row for row in rows if row[3] in groups]
            for problem in problems[:10]:
                print(f"  {corner}: {problem}")
            over = [row for row in members if row[2] > limit]
            failed += bool(problems or over)
            worst = max(members, key=lambda row: row[2]) if members else None
            figure = f"worst {worst[2]:.1f} ps at {worst[1]} (at most {limit:g})" if worst else "no pin"
            print(f"{'FAIL' if problems or over else 'PASS'} clock slew {corner} spare groups: {len(groups)} turned on,"
                  f" {len(members)} clock-path pins ({counts['gates']} of gates, {counts['tree']} of tree cells,"
                  f" {counts['flops']} flop clock pins), {figure}, {len(over)} over, {len(problems)} missing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
