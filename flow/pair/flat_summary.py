#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

SIDES = {"max": "setup", "min": "hold"}
UNITS = ("u_even", "u_odd")
RESETS = ("rst_n", "hresetn")
CLASSES = ("pair", "pair>u_even", "pair>u_odd", "u_even>pair", "u_odd>pair", "u_even", "u_odd",
           "u_even>u_odd", "u_odd>u_even", "ports", "resets>pair", "resets>u_even", "resets>u_odd")
# Classes that every flat session must hold, or its netlists or parasitics were not joined. An
# endpoint counts once, under its worst path, so a class between levels can lose every hold
# endpoint to another class, and only setup must hold those. The resets' bound is a setup check.
REQUIRED = ("pair", "u_even", "u_odd", "ports")
REQUIRED_SETUP = ("pair>u_even", "pair>u_odd", "u_even>pair", "u_odd>pair", "resets>pair", "resets>u_even",
                  "resets>u_odd")
COLUMNS = ["run", "mode", "corner", "side", "class", "slack_ps", "end", "start", "through"]


class InputError(Exception):
    pass


def owner(name, ports):
    if name in ports:
        return "port"
    match = re.match(r"^(u_even|u_odd)/", name)
    return match.group(1) if match else "pair"


def path_class(start, end, ports):
    first, last = owner(start, ports), owner(end, ports)
    if start in RESETS and last != "port":
        return f"resets>{last}"
    if "port" in (first, last):
        return "ports"
    return first if first == last else f"{first}>{last}"


# {side: {end: (slack_ps, start, class)}}, {clock: reference pin} and the flat paths through unit
# pins, {side: {pin: (slack_ps, start, end)}}, of one of our sessions.
def read_session(path, mode, corner):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"{path} is missing or empty: the session failed, see its log")
    ends = {side: {} for side in SIDES}
    through = {side: {} for side in SIDES}
    references = {}
    with path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != COLUMNS:
            raise InputError(f"{path}: header is not {COLUMNS}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise InputError(f"{path}:{number}: {len(row)} fields")
            record = dict(zip(COLUMNS, row))
            if (record["mode"], record["corner"]) != (mode, corner):
                raise InputError(f"{path}:{number}: {record['mode']} {record['corner']}, expected {mode} {corner}")
            if record["side"] == "reference":
                references[record["class"]] = record["end"]
                continue
            if record["side"] not in SIDES or record["class"] not in CLASSES:
                raise InputError(f"{path}:{number}: unread side or class {record['side']} {record['class']}")
            try:
                slack = float(record["slack_ps"])
            except ValueError:
                raise InputError(f"{path}:{number}: unread slack {record['slack_ps']}") from None
            if record["through"] != "-":
                through[record["side"]][record["through"]] = (slack, record["start"], record["end"])
            else:
                ends[record["side"]][record["end"]] = (slack, record["start"], record["class"])
    for side in SIDES:
        if not ends[side]:
            raise InputError(f"{path}: no {SIDES[side]} endpoint")
    return ends, references, through


# Sign-off's timing facts of one mode and corner: the same tables, classed by the same rule. The
# file must be complete and timed with the expected constraints.
def read_signoff(folder, mode, corner, constraints):
    facts = Path(folder) / mode / corner / "sta.tsv"
    script = Path(folder) / mode / corner / "sta.tcl"
    if not facts.is_file() or facts.stat().st_size == 0:
        raise InputError(f"{facts} is missing or empty")
    if not script.is_file():
        raise InputError(f"{script} is missing")
    match = re.search(r'^set ::so::sdc \[list (.*)\]$', script.read_text(), re.M)
    files = re.findall(r'"([^"]*)"', match.group(1)) if match else []
    if not any(Path(name).resolve() == Path(constraints).resolve() for name in files):
        raise InputError(f"{facts} was timed with {' '.join(files) or 'no constraints'}, not {constraints}")
    ports = set()
    slacks = []
    references = {}
    complete = False
    with facts.open() as handle:
        for number, line in enumerate(handle, 1):
            row = line.rstrip("\n").split("\t")
            if row[0] == "port" and len(row) >= 2:
                ports.add(row[1])
            elif row[0] == "slack":
                if len(row) != 7 or row[1] not in SIDES:
                    raise InputError(f"{facts}:{number}: unread slack row")
                try:
                    slacks.append((row[1], float(row[4]) * 1000.0, row[5], row[6]))
                except ValueError:
                    raise InputError(f"{facts}:{number}: unread slack {row[4]}") from None
            elif row[0] == "reference" and len(row) >= 3:
                references[row[1]] = row[2]
            elif row[0] == "end":
                complete = True
    if not complete:
        raise InputError(f"{facts} has no end row: the run stopped or is still running")
    ends = {side: {} for side in SIDES}
    for side, slack, end, start in slacks:
        if end not in ends[side] or slack < ends[side][end][0]:
            ends[side][end] = (slack, start, path_class(start, end, ports))
    return ends, references


def worst(ends, name):
    members = [(slack, end, start) for end, (slack, start, kind) in ends.items() if kind == name]
    return min(members) if members else None


def figure(item):
    return "none" if item is None else f"{item[0]:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="Compare the pair's flat timing with its timing on the units' views.")
    parser.add_argument("--dir", required=True, help="the folder of the sessions' tables")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--constraints", required=True, help="the pair's constraints folder, MODE.sdc")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of the pair, MODE/CORNER/sta.tsv")
    parser.add_argument("--unit-signoff", required=True, help="sign-off's timing folder of the unit alone")
    parser.add_argument("--unit-constraints", nargs="+", required=True, help="MODE=PATH of the unit's constraints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    passed = failed = 0
    rows = []
    unit_constraints = dict(item.split("=", 1) for item in args.unit_constraints)
    for mode in args.modes:
        for corner in args.corners:
            label = f"{mode} {corner}"
            try:
                flat, flat_references, through = read_session(Path(args.dir) / f"flat_{mode}_{corner}.tsv", mode, corner)
                views, view_references, _ = read_session(Path(args.dir) / f"views_{mode}_{corner}.tsv", mode, corner)
                signoff = unit = None
                # Sign-off's runs are compared once they exist; a run that exists must be readable.
                if (Path(args.signoff) / mode / corner).is_dir():
                    signoff, signoff_references = read_signoff(args.signoff, mode, corner,
                                                               Path(args.constraints) / f"{mode}.sdc")
                if (Path(args.unit_signoff) / mode / corner).is_dir():
                    unit, _ = read_signoff(args.unit_signoff, mode, corner, unit_constraints[mode])
            except (InputError, OSError, KeyError) as error:
                print(f"FAIL flat timing {label}: {error}")
                failed += 1
                continue

            problems = []
            differences = []
            figures = {}
            for side, word in SIDES.items():
                for name in CLASSES:
                    flat_worst = worst(flat[side], name)
                    view_worst = worst(views[side], name)
                    signoff_worst = worst(signoff[side], name) if signoff else None
                    # Inside the unit alone, every register is the unit's and classes as the pair's own.
                    unit_worst = worst(unit[side], "pair") if unit and name in UNITS else None
                    if name in UNITS:
                        reference, against = unit_worst, "the unit alone"
                    elif signoff:
                        reference, against = signoff_worst, "sign-off"
                    else:
                        reference, against = view_worst, "the views"
                    if flat_worst is None:
                        if name in REQUIRED or (side == "max" and name in REQUIRED_SETUP):
                            problems.append(f"no {word} path in class {name}")
                        continue
                    if flat_worst[0] < 0:
                        negative = sum(slack < 0 for slack, _, kind in flat[side].values() if kind == name)
                        problems.append(f"{word} {flat_worst[0]:+.1f} ps in class {name}, {flat_worst[2]} to {flat_worst[1]},"
                                        f" {negative} endpoints negative")
                    difference = None if reference is None else flat_worst[0] - reference[0]
                    if difference is not None:
                        differences.append((abs(difference), difference, word, name, against, flat_worst, reference))
                    figures.setdefault(side, []).append((flat_worst[0], name))
                    rows.append([mode, corner, word, name, figure(flat_worst), figure(view_worst), figure(signoff_worst),
                                 figure(unit_worst), "none" if difference is None else f"{difference:+.1f}",
                                 flat_worst[2], flat_worst[1]])

            # The largest move of one path that both runs time. Outside the units it is the same
            # endpoint. A path into a unit ends at the unit's pin on the views, and the flat
            # session timed the worst of those through the same pin.
            path_moves = []
            compared = signoff or views
            for side, word in SIDES.items():
                for end, (slack, start, name) in flat[side].items():
                    if owner(end, ()) == "pair" and end in compared[side]:
                        other = compared[side][end]
                        path_moves.append((abs(slack - other[0]), slack - other[0], word, f"{start} to {end}",
                                           f"{other[1]} to {end}", slack, other[0]))
                for pin, (slack, start, end) in through[side].items():
                    if pin in compared[side]:
                        other = compared[side][pin]
                        path_moves.append((abs(slack - other[0]), slack - other[0], word, f"{start} to {end} through {pin}",
                                           f"{other[1]} to {pin}", slack, other[0]))

            setup = min(figures.get("max", [(float("nan"), "none")]))
            hold = min(figures.get("min", [(float("nan"), "none")]))
            status = "FAIL" if problems else "PASS"
            passed, failed = passed + (not problems), failed + bool(problems)
            print(f"{status} flat timing {label}: setup {setup[0]:+.1f} ps ({setup[1]}), hold {hold[0]:+.1f} ps ({hold[1]}),"
                  f" budgets from {flat_references.get('clk', 'none')} (views {view_references.get('clk', 'none')})")
            for problem in problems[:10]:
                print(f"  {label}: {problem}")
            if differences:
                _, difference, word, name, against, flat_worst, reference = max(differences)
                print(f"  {label}: worst class difference {word} {name} {difference:+.1f} ps against {against}:"
                      f" flat {flat_worst[0]:+.1f} ps {flat_worst[2]} to {flat_worst[1]},"
                      f" against {reference[0]:+.1f} ps {reference[2]} to {reference[1]}")
            if path_moves:
                _, move, word, flat_path, other_path, slack, other = max(path_moves)
                print(f"  {label}: worst path difference {word} {move:+.1f} ps over {len(path_moves)} paths:"
                      f" flat {slack:+.1f} ps {flat_path}, {'sign-off' if signoff else 'views'} {other:+.1f} ps {other_path}")

    header = ["mode", "corner", "check", "class", "flat_ps", "views_ps", "signoff_ps", "unit_alone_ps",
              "difference_ps", "flat_start", "flat_end"]
    with open(args.out, "w") as out:
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    print(f"flat timing: table in {args.out}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
