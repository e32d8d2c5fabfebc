import argparse
import csv
import os
import re
import sys

RESETS = ("rst_n", "hresetn")


def read_session(path):
    rows = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows[(row["copy"], row["kind"], row["name"])] = row
    return rows


def number(text):
    return None if text == "none" else float(text)


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def show(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--copies", nargs="+", default=["even", "odd"])
    parser.add_argument("--runs", nargs="+", default=["alone", "views", "flat"],
                        help="the sessions, the first of them the one that the others are held to")
    parser.add_argument("--optimism", type=float, required=True, help="ps a view may be optimistic")
    parser.add_argument("--pessimism", type=float, required=True, help="ps a view may be pessimistic")
    args = parser.parse_args()

    # The block alone is a copy of its own (block). A flat top that others are held to keeps its
    # copies' names, and is held to no negative slack itself.
    baseline, others = args.runs[0], args.runs[1:]
    owners = ["block"] if baseline == "alone" else args.copies

    def base_owner(copy):
        return "block" if baseline == "alone" else copy

    failures = []
    lines = []
    for mode in args.modes:
        for corner in args.corners:
            sessions = {}
            for run in args.runs:
                path = os.path.join(args.dir, f"{run}_{mode}_{corner}.tsv")
                if os.path.exists(path):
                    sessions[run] = read_session(path)
                    continue
                log = os.path.join(args.dir, f"{run}_{mode}_{corner}.log")
                reason = "no figures"
                if os.path.exists(log):
                    found = re.findall(r"^FAIL .*$", open(log, errors="replace").read(), re.M)
                    reason = found[0] if found else f"no figures, log in {log}"
                failures.append(f"{run} {mode} {corner}: {reason}")
            alone = sessions.get(baseline)

            def figure(rows, copy, kind, name, column):
                row = rows.get((copy, kind, name))
                return None if row is None else number(row[column])

            if alone:
                for owner in owners:
                    ports = [key[2] for key in alone if key[0] == owner and key[1] == "port"]
                    inside = [figure(alone, owner, "inside", "registers", column) for column in ("max_ps", "min_ps")]
                    lines.append([mode, corner, baseline, owner,
                                  show(worst(figure(alone, owner, "port", name, "max_ps") for name in ports)),
                                  show(worst(figure(alone, owner, "port", name, "min_ps") for name in ports)),
                                  show(inside[0]), show(inside[1]), "", "", "", str(len(ports))])
                    if baseline == "alone":
                        continue
                    for name in ports:
                        for column, check in (("max_ps", "setup"), ("min_ps", "hold")):
                            value = figure(alone, owner, "port", name, column)
                            if value is not None and value < 0:
                                failures.append(f"{baseline} {mode} {corner}: {owner}_{name} {check} slack {value:.1f} ps")
                    for value, check in zip(inside, ("setup", "hold")):
                        if value is None or value < 0:
                            failures.append(f"{baseline} {mode} {corner}: {owner} register to register {check} slack {show(value)} ps")
                if baseline != "alone":
                    for name in RESETS:
                        value = figure(alone, "shared", "port", name, "max_ps")
                        if value is None or value < 0:
                            failures.append(f"{baseline} {mode} {corner}: {name} setup slack {show(value)} ps")
                        lines.append([mode, corner, baseline, name, show(value), "", "", "", "", "", "", "1"])

            for run in others:
                rows = sessions.get(run)
                if not rows or not alone:
                    continue

                # The pair moves each clock pin's edge, since one driver serves both copies. A
                # port may differ from the block alone by as much as that move, and a view by
                # its own hand-off bound on top.
                shift = 0.0
                for copy in args.copies:
                    for clock in ("clk", "hclk"):
                        for column in ("max_ps", "min_ps"):
                            here = figure(rows, copy, "clock", clock, column)
                            there = figure(alone, base_owner(copy), "clock", clock, column)
                            if here is None or there is None:
                                failures.append(f"{run} {mode} {corner}: no {clock} edge for {copy}")
                                continue
                            shift = max(shift, abs(here - there))
                optimism = shift + (args.optimism if run == "views" else 0.0)
                pessimism = shift + (args.pessimism if run == "views" else 0.0)

                for copy in args.copies:
                    differences = []
                    compared = 0
                    for (owner, kind, name), row in rows.items():
                        if owner != copy or kind != "port":
                            continue
                        for column, check in (("max_ps", "setup"), ("min_ps", "hold")):
                            mine = number(row[column])
                            block = figure(alone, base_owner(copy), "port", name, column)
                            if (mine is None) != (block is None):
                                failures.append(f"{run} {mode} {corner}: {copy}_{name} {check} is "
                                                f"{show(mine)} against {show(block)} {baseline}")
                                continue
                            if mine is None:
                                continue
                            compared += 1
                            difference = mine - block
                            differences.append((difference, f"{copy}_{name} {check}"))
                            if mine < 0:
                                failures.append(f"{run} {mode} {corner}: {copy}_{name} {check} slack {mine:.1f} ps")
                            if difference > optimism + 0.05 or difference < -pessimism - 0.05:
                                failures.append(f"{run} {mode} {corner}: {copy}_{name} {check} slack {mine:.1f} ps "
                                                f"against {block:.1f} ps {baseline}, outside -{pessimism:.1f} to +{optimism:.1f}")
                    if compared == 0:
                        failures.append(f"{run} {mode} {corner}: no port of {copy} compared")
                        continue
                    names = [key[2] for key in rows if key[0] == copy and key[1] == "port"]
                    inside = [figure(rows, copy, "inside", "registers", column) for column in ("max_ps", "min_ps")]
                    alone_inside = [figure(alone, base_owner(copy), "inside", "registers", column) for column in ("max_ps", "min_ps")]
                    for value, check in zip(inside, ("setup", "hold")):
                        if value is not None and value < 0:
                            failures.append(f"{run} {mode} {corner}: {copy} register to register {check} slack {value:.1f} ps")
                    if run == "flat" and None in inside:
                        failures.append(f"{run} {mode} {corner}: no register to register figure for {copy}")
                    inside_change = [None if a is None or b is None else a - b for a, b in zip(inside, alone_inside)]
                    low, high = min(differences), max(differences)
                    lines.append([mode, corner, run, copy,
                                  show(worst(figure(rows, copy, "port", name, "max_ps") for name in names)),
                                  show(worst(figure(rows, copy, "port", name, "min_ps") for name in names)),
                                  show(inside[0]), show(inside[1]),
                                  f"{low[0]:+.1f} ({low[1]})", f"{high[0]:+.1f} ({high[1]})",
                                  f"-{pessimism:.1f} / +{optimism:.1f}", str(len(names))])
                    if run == "flat":
                        lines[-1][6] += f" ({inside_change[0]:+.1f})" if inside_change[0] is not None else ""
                        lines[-1][7] += f" ({inside_change[1]:+.1f})" if inside_change[1] is not None else ""

                # Shared resets are reported, not compared: the pair drives both copies from one port, and
                # their bound ignores clock latency, which a view holds inside its arcs.
                for name in RESETS:
                    mine = figure(rows, "shared", "port", name, "max_ps")
                    block = figure(alone, "block" if baseline == "alone" else "shared", "port", name, "max_ps")
                    if mine is None or mine < 0:
                        failures.append(f"{run} {mode} {corner}: {name} setup slack {show(mine)} ps")
                    lines.append([mode, corner, run, name, show(mine), "", "", "", f"{baseline} {show(block)}", "", "", "1"])

                if run == "flat" and baseline == "alone":
                    counts = figure(rows, "all", "drivers", "unannotated", "max_ps"), figure(alone, "all", "drivers", "unannotated", "max_ps")
                    if None in counts or counts[0] != len(args.copies) * counts[1]:
                        failures.append(f"flat {mode} {corner}: {show(counts[0])} drivers without parasitics "
                                        f"against {show(counts[1])} in the block alone")

    header = ["mode", "corner", "run", "copy", "port_setup_ps", "port_hold_ps", "inside_setup_ps", "inside_hold_ps",
              "most_pessimistic_ps", "most_optimistic_ps", "tolerance_ps", "ports"]
    with open(os.path.join(args.dir, "summary.tsv"), "w") as out:
        out.write("\t".join(header) + "\n")
        out.write("".join("\t".join(line) + "\n" for line in lines))
        out.write("".join(f"FAIL\t{failure}\n" for failure in failures))

    for failure in failures[:30]:
        print(f"FAIL top: {failure}")
    if len(failures) > 30:
        print(f"FAIL top: {len(failures) - 30} more in {args.dir}/summary.tsv")
    if failures:
        sys.exit(1)
    against = "" if baseline == "alone" else f" against {baseline}"
    print(f"PASS top: {len(args.modes)} modes at {' and '.join(args.corners)}, {' and '.join(others)}{against}, "
          f"summary in {args.dir}/summary.tsv")


if __name__ == "__main__":
    main()
