#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# The specification's limit on core skew, between the earliest and the latest register of a clock
# at one corner, gates near the root included. A register's arrival is midway between its early
# and late arrival, so that the derates' own spread is not counted as skew.
SKEW_MAX_PS = 80.0
CORNERS = ("slow", "fast")
CORE_CLOCK = "clk"
ROOT_GATES = ("u_reload_gate", "u_cull_gate", "u_queue_gate", "u_regs_gate", "u_bank_gate")
COLUMNS = ["corner", "clock", "pin", "kind", "behind", "early_ps", "late_ps"]


class ReportError(Exception):
    pass


# Spare gates that a metal-only change turned on: one instance name a line, or the stage's table
# with a gate column.
def read_groups_on(path):
    if path is None:
        return set()
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path} not found")
    lines = path.read_text().splitlines()
    column = None
    if lines and "\t" in lines[0]:
        header = lines[0].split("\t")
        if "gate" not in header:
            raise ReportError(f"{path}: no gate column in {header}")
        column = header.index("gate")
        lines = [""] + lines[1:]
    gates = set()
    for number, line in enumerate(lines, 1):
        if column is not None and line:
            fields = line.split("\t")
            if len(fields) <= column:
                raise ReportError(f"{path}:{number}: {len(fields)} fields")
            line = fields[column]
        name = line.strip()
        if not name or name.startswith("#"):
            continue
        if not re.fullmatch(r"spare_c\d+_gate", name):
            raise ReportError(f"{path}:{number}: {name} is no spare gate")
        gates.add(name)
    return gates


# A spare flop behind a spare gate, at the top or inside one of the units.
def is_spare(name, units):
    for unit in units:
        if name.startswith(f"{unit}/"):
            name = name[len(unit) + 1:]
            break
    return name.startswith("spare_")


def read_report(path, corner, units=()):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path} not found")
    with path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise ReportError(f"{path}: header {header}, expected {COLUMNS}")
        rows = []
        off = []
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise ReportError(f"{path}:{number}: {len(row)} fields")
            record = dict(zip(COLUMNS, row))
            if record["corner"] != corner:
                raise ReportError(f"{path}:{number}: corner {record['corner']}, expected {corner}")
            # Spare flops behind a gate whose enable is tied off see no edge and have no skew.
            if record["early_ps"] == "off" and record["late_ps"] == "off":
                if not (is_spare(record["pin"], units) and is_spare(record["behind"], units)):
                    raise ReportError(f"{path}:{number}: {record['pin']} has no arrival and is no spare behind a spare gate")
                off.append(record)
                continue
            try:
                early, late = float(record["early_ps"]), float(record["late_ps"])
            except ValueError:
                raise ReportError(f"{path}:{number}: unread arrival {record['early_ps']} {record['late_ps']}") from None
            if not early <= late:
                raise ReportError(f"{path}:{number}: early arrival after late")
            record["arrival"] = (early + late) / 2
            rows.append(record)
    if not rows:
        raise ReportError(f"{path} lists no register")
    return rows, off


def main():
    parser = argparse.ArgumentParser(description="Hold the routed design's clock arrivals to the specification's core skew.")
    parser.add_argument("--reports", nargs="+", required=True, help="CORNER=PATH for each of the slow and fast corners")
    parser.add_argument("--groups-on", help="spare gates turned on by a metal-only change, one a line (none if not given)")
    parser.add_argument("--units", nargs="+", default=[],
                        help="hardened units timed flat inside the design: their registers count, and each holds the root gates"
                             " and the spare groups turned on")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), help="the reports' corner names")
    args = parser.parse_args()

    passed = failed = 0
    try:
        reports = dict(item.split("=", 1) for item in args.reports)
        missing = [corner for corner in args.corners if corner not in reports]
        if missing:
            raise ReportError(f"no report for corner {', '.join(missing)}")
        groups_on = read_groups_on(args.groups_on)
        if args.units:
            groups_on = {f"{unit}/{gate}" for unit in args.units for gate in groups_on}
        root_gates = [f"{unit}/{gate}" for unit in args.units for gate in ROOT_GATES] if args.units else ROOT_GATES
        results = []
        unmeasured = []
        for corner in args.corners:
            rows, off = read_report(reports[corner], corner, args.units)
            listed = {row["behind"] for row in rows + off}
            unknown = sorted(groups_on - listed)
            if unknown:
                raise ReportError(f"{corner}: no register behind {', '.join(unknown)}, which is listed as on")
            measured = [row for row in rows if row["behind"] in groups_on]
            # A group that is on must be timed: an edge that stops at its gate leaves its flops unchecked.
            untimed = [row for row in off if row["behind"] in groups_on]
            unmeasured.extend((corner, row) for row in untimed)
            off = [row for row in off if row["behind"] not in groups_on]
            if groups_on:
                print(f"{corner}: {len(measured)} flops of {len(groups_on)} spare groups turned on measured,"
                      f" {len(untimed)} without an arrival")
            print(f"{corner}: {len(off)} spare flops behind gates that are off, not counted")
            clocks = sorted({row["clock"] for row in rows})
            if CORE_CLOCK not in clocks:
                raise ReportError(f"{corner}: no register of {CORE_CLOCK}")
            behind = {row["behind"] for row in rows if row["clock"] == CORE_CLOCK}
            absent = [gate for gate in root_gates if gate not in behind]
            if absent:
                raise ReportError(f"{corner}: no register behind {', '.join(absent)}")
            for clock in clocks:
                members = [row for row in rows if row["clock"] == clock]
                first = min(members, key=lambda row: row["arrival"])
                last = max(members, key=lambda row: row["arrival"])
                results.append((corner, clock, members, first, last))
    except (ReportError, ValueError, OSError) as error:
        print(f"FAIL check_skew could not run: {error}")
        return 1

    for corner, row in unmeasured[:10]:
        print(f"  {corner}: {row['pin']} has no arrival behind {row['behind']}, which is on")
    if unmeasured:
        failed += 1
        print(f"FAIL skew spare groups: {len(unmeasured)} flop clock pins of groups turned on have no arrival")
    elif groups_on:
        passed += 1
        print(f"PASS skew spare groups: every flop of {len(groups_on)} groups turned on has an arrival at each corner")

    for corner, clock, members, first, last in results:
        skew = last["arrival"] - first["arrival"]
        ok = skew <= SKEW_MAX_PS
        passed, failed = passed + ok, failed + (not ok)
        macros = sum(row["kind"] == "macro" for row in members)
        print(f"{'PASS' if ok else 'FAIL'} skew {clock} {corner}: {skew:.1f} ps over {len(members)} registers"
              f" ({macros} macros), at most {SKEW_MAX_PS:g}; earliest {first['pin']} {first['arrival']:.1f} ps"
              f" ({first['behind']}), latest {last['pin']} {last['arrival']:.1f} ps ({last['behind']})")
        # Each part's own spread and mean, so that a shift between the parts shows
        for part in ["top"] + args.units:
            own = [row for row in members if (row["pin"].startswith(f"{part}/") if part != "top"
                                              else not any(row["pin"].startswith(f"{unit}/") for unit in args.units))]
            if args.units and own:
                arrivals = [row["arrival"] for row in own]
                print(f"  {clock} {corner} {part}: {len(own)} registers, {min(arrivals):.1f} to {max(arrivals):.1f} ps,"
                      f" mean {sum(arrivals) / len(arrivals):.1f} ps")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
