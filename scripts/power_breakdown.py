#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_ratio import NUMBER, CheckError, core_period_ns, snapshot, standard_cell_power  # noqa: E402

TOLERANCE = 0.005
SUPPLY_V = 0.7  # typical corner

RUNS = ("idle", "workload")
UNITS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_sequencer", "u_xbar", "u_reduce", "u_ingest", "u_writer",
         "u_walker", "u_retire", "u_queue", "u_regs", "u_ahb", "spares", "top level")
ROOT_GATE = re.compile(r"u_(\w+)_gate\.")
SINK_BRANCHES = (
    ("spare flops", re.compile(r"spare_")),
    ("banks and sequencer", re.compile(r"u_(bank\d+|sequencer)\.")),
    ("synchronizers", re.compile(r"u_(req_sync|core_reset|ahb_reset)")),
)
BRANCH_ORDER = ("clk trunk", "reload gate", "cull gate", "queue gate", "regs gate", "banks and sequencer",
                "spare flops", "synchronizers", "hclk domain")

LINE = re.compile(rf"^(instance \S+ (?:clock|sequential|combinational|macro)( {NUMBER}){{4}}"
                  rf"|port \S+|clock \S+ \S+ {NUMBER}|sink \S+ \S+ \S+ {NUMBER}|end \d+)\s*$")
KEYWORDS = ("instance ", "port ", "clock ", "sink ", "end ")


# INPUTS
# A dump cut short after its header still annotates every pin and gives plausible figures, so
# its last line must be the closing time stamp that the simulator writes.
def check_dump(path):
    with open(path, "rb") as dump:
        dump.seek(max(0, Path(path).stat().st_size - 64))
        tail = dump.read().decode(errors="replace")
    if not re.search(r"\n#\d+\n$", tail):
        raise CheckError(f"{path} does not end on a time stamp, so it may be cut short")


# BREAKDOWN OUTPUT
def read_breakdown(name, log):
    cells, nodes, sinks = {}, {}, []
    count = None
    for line in log.split("\n"):
        if not line.startswith(KEYWORDS):
            continue
        if not LINE.match(line):
            raise CheckError(f"{name}: line not understood: {line[:120]}")
        fields = line.split()
        if fields[0] == "instance":
            cells[fields[1]] = (fields[2], [float(value) for value in fields[3:7]])
        elif fields[0] == "clock":
            nodes[fields[1]] = (fields[2], float(fields[3]))
        elif fields[0] == "sink":
            sinks.append((fields[1], fields[2], fields[3], float(fields[4])))
        elif fields[0] == "end":
            count = int(fields[1])
    if count is None or count != len(cells):
        raise CheckError(f"{name}: the power script listed {len(cells)} cells and ended with {count}")
    if not nodes or not sinks:
        raise CheckError(f"{name}: no clock network found from the ports")
    return cells, nodes, sinks


# BRANCHES
def chain(parent, nodes):
    path = []
    while parent in nodes:
        path.append(parent)
        parent = nodes[parent][0]
    return path, parent


def sink_branch(sink, parent, nodes):
    path, port = chain(parent, nodes)
    if port != "clk":
        return f"{port} domain"
    gates = [ROOT_GATE.match(node) for node in path if ROOT_GATE.match(node)]
    if gates:
        return f"{gates[-1].group(1)} gate"
    for label, pattern in SINK_BRANCHES:
        if pattern.match(sink):
            return label
    return f"other {sink.split('.')[0]}"


def classify(cells, nodes, sinks):
    below = defaultdict(set)
    flop_branch = {}
    for sink, pin, parent, cap in sinks:
        branch = sink_branch(sink, parent, nodes)
        flop_branch.setdefault(sink, branch)
        for node in chain(parent, nodes)[0]:
            below[node].add(branch)

    node_branch = {}
    for node in nodes:
        branches = below[node]
        if len(branches) == 1:
            node_branch[node] = next(iter(branches))
        else:
            node_branch[node] = f"{chain(node, nodes)[1]} trunk" if branches else "no sinks"

    outside = [cell for cell, (group, power) in cells.items() if group == "clock" and cell not in node_branch]
    unclocked = [cell for cell, (group, power) in cells.items() if group == "sequential" and cell not in flop_branch]
    if outside or unclocked:
        raise CheckError(f"{len(outside)} clock cells outside the trees ({' '.join(outside[:5])}) and "
                         f"{len(unclocked)} registers reached by no clock ({' '.join(unclocked[:5])})")
    return node_branch, flop_branch


# MACRO CLOCK PINS
# The switching power of a net is booked on its driver, so the macro pins' part of it is taken
# in proportion to their pin capacitance over the net's whole load.
def macro_pins(cells, nodes, sinks, node_branch, frequency):
    share, plain, pins = defaultdict(float), defaultdict(float), defaultdict(int)
    for sink, pin, parent, cap in sinks:
        if cells[sink][0] != "macro" or parent not in nodes:
            continue
        branch = node_branch[parent]
        share[branch] += cells[parent][1][1] * cap / nodes[parent][1]
        plain[branch] += cap * SUPPLY_V ** 2 * frequency
        pins[branch] += 1
    return share, plain, pins


def unit(cell):
    if "." in cell:
        return cell.split(".")[0]
    return "spares" if cell.startswith("spare_") else "top level"


def breakdown(cells, nodes, sinks, frequency):
    node_branch, flop_branch = classify(cells, nodes, sinks)
    table = defaultdict(float)
    counts = defaultdict(int)
    for cell, (group, power) in cells.items():
        if group == "clock":
            table["clock", node_branch[cell]] += power[3]
            counts["clock", node_branch[cell]] += 1
        elif group == "sequential":
            table["flop internal", flop_branch[cell]] += power[0]
            counts["flop internal", flop_branch[cell]] += 1
        if group in ("sequential", "combinational"):
            table[group, unit(cell)] += power[3]
            counts[group, unit(cell)] += 1
    share, plain, pins = macro_pins(cells, nodes, sinks, node_branch, frequency)
    for branch in pins:
        table["macro share", branch] = share[branch]
        table["macro plain", branch] = plain[branch]
        counts["macro share", branch] = counts["macro plain", branch] = pins[branch]
    return table, counts


# REPORT
def ordered(keys, order):
    return [key for key in order if key in keys] + sorted(set(keys) - set(order))


def row(text, kind, label, tables, counts):
    count = max(counts[run][kind, label] for run in RUNS)
    return f"{text:42s} {count:6d} " + " ".join(f"{1e3 * tables[run][kind, label]:9.3f}" for run in RUNS)


def rows(title, kind, tables, counts, order, parts=()):
    lines = ["", f"{title:42s} {'cells':>6s} {'idle':>9s} {'workload':>9s}"]
    labels = {label for table in tables.values() for group, label in table if group == kind}
    for label in ordered(labels, order):
        lines.append(row(label, kind, label, tables, counts))
        for part, text in parts:
            if any(counts[run][part, label] for run in RUNS):
                lines.append(row(f"  {text}", part, label, tables, counts))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power by clock branch and by unit.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--idle-vcd", required=True)
    parser.add_argument("--workload-vcd", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--top", default="hiz_cull")
    parser.add_argument("--scope", default="power_dump_tb/bench/dut")
    parser.add_argument("--power-command", required=True)
    parser.add_argument("--power-script", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", help="file that gets a copy of the report")
    args = parser.parse_args()

    work = Path(args.work)
    lines = []
    try:
        work.mkdir(parents=True, exist_ok=True)
        vcds = {"idle": args.idle_vcd, "workload": args.workload_vcd}
        for path in [args.netlist, args.spef, args.sdc, args.power_script] + args.lefs + args.libs \
                + args.macro_libs + list(vcds.values()):
            if not Path(path).is_file() or Path(path).stat().st_size == 0:
                raise CheckError(f"input {path} not found or empty")
        for path in vcds.values():
            check_dump(path)
        args.netlist_copy, args.spef_copy = snapshot([args.netlist, args.spef], work)
        args.def_copy = args.rc = None
        frequency = 1e9 / core_period_ns(args.sdc)

        tables, counts, groups = {}, {}, {}
        for run in RUNS:
            _, groups[run], _ = standard_cell_power(run, vcds[run], args, work)
            cells, nodes, sinks = read_breakdown(run, (work / f"{run}_power.log").read_text())
            tables[run], counts[run] = breakdown(cells, nodes, sinks, frequency)

        lines.append(f"Standard-cell power in mW, typical corner, routed SPEF, clk at {frequency / 1e9:.3f} GHz; "
                     "estimate, macro pin loads from their abstracts")
        lines.append(f"netlist {args.netlist}, idle {args.idle_vcd}, workload {args.workload_vcd}")

        macro = (("macro share", "macro clock pins, share of net switching"),
                 ("macro plain", f"macro clock pins, C V^2 f at {SUPPLY_V} V"))
        lines += rows("CLOCK GROUP BY BRANCH", "clock", tables, counts, BRANCH_ORDER, macro)
        lines += rows("FLOP INTERNAL POWER BY CLOCK BRANCH", "flop internal", tables, counts, BRANCH_ORDER)
        lines += rows("SEQUENTIAL BY UNIT", "sequential", tables, counts, UNITS)
        lines += rows("COMBINATIONAL BY UNIT", "combinational", tables, counts, UNITS)

        lines.append("")
        misses = []
        for run in RUNS:
            checked = []
            for group in ("Sequential", "Combinational", "Clock"):
                parts = sum(value for (kind, label), value in tables[run].items() if kind == group.lower())
                total = groups[run][group]
                if abs(parts - total) > TOLERANCE * abs(total) + 1e-12:
                    misses.append(f"{run} {group.lower()} {1e3 * parts:.6f} against {1e3 * total:.6f}")
                checked.append(f"{group.lower()} {1e3 * parts:.6f}/{1e3 * total:.6f}")
            lines.append(f"{run:9s} rows against report_power (mW): " + ", ".join(checked))
        if misses:
            raise CheckError("rows do not add up to the group totals within 0.5%: " + "; ".join(misses))
        lines.append("PASS power breakdown: the rows of every group add up to its report_power total within 0.5%")
        status = 0
    except (CheckError, OSError) as error:
        lines.append(f"FAIL power breakdown: {error}")
        status = 1

    print("\n".join(lines))
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
