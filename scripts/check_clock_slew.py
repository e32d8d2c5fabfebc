#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# The layout's corners and the names that the constraints give them.
CORNERS = {"slow": "SS", "fast": "FF"}
CLOCKS = ("clk", "hclk")
COLUMNS = ["corner", "clock", "pin", "slew_ps"]
LIMITS = re.compile(r"^set clock_transition_limits \{([^}]*)\}", re.M)


class ReportError(Exception):
    pass


def read_limits(path):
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
    missing = [name for name in CORNERS.values() if name not in limits]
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
                rows.append((row[1], row[2], float(row[3])))
            except ValueError:
                raise ReportError(f"{path}:{number}: unread slew {row[3]}") from None
    absent = [clock for clock in CLOCKS if not any(item[0] == clock for item in rows)]
    if absent:
        raise ReportError(f"{path}: no clock-path pin of {', '.join(absent)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Hold every clock-path pin's slew to the constraints' limit at its corner.")
    parser.add_argument("--constraints", required=True, help="the constraints that set clock_transition_limits")
    parser.add_argument("--reports", nargs="+", required=True, help="CORNER=PATH for the slow and fast corners")
    args = parser.parse_args()

    try:
        limits = read_limits(args.constraints)
        reports = dict(item.split("=", 1) for item in args.reports)
        missing = [corner for corner in CORNERS if corner not in reports]
        if missing:
            raise ReportError(f"no report for corner {', '.join(missing)}")
        tables = {corner: read_report(reports[corner], corner) for corner in CORNERS}
    except (ReportError, ValueError, OSError) as error:
        print(f"FAIL check_clock_slew could not run: {error}")
        return 1

    failed = 0
    for corner, rows in tables.items():
        limit = limits[CORNERS[corner]]
        for clock in CLOCKS:
            members = [row for row in rows if row[0] == clock]
            worst = max(members, key=lambda row: row[2])
            over = [row for row in members if row[2] > limit]
            status = "FAIL" if over else "PASS"
            failed += bool(over)
            print(f"{status} clock slew {corner} {clock}: worst {worst[2]:.1f} ps at {worst[1]} (at most {limit:g}),"
                  f" {len(over)} of {len(members)} clock-path pins over")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
