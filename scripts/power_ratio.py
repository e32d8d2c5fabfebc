#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckError, kit_cell_models  # noqa: E402

# The specification's limit on standard-cell idle power, as a share of full load.
IDLE_MAX_PCT = 15.0

SIM_LIMIT_S = 1200
POWER_LIMIT_S = 1200
WINDOW_TOLERANCE_NS = 0.001

# Activity that the dump does not cover is guessed by the power tool, so more than this share of
# unannotated pins makes the figure meaningless.
UNANNOTATED_MAX_PCT = 0.5

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def run(command, log_path, limit, env=None):
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=limit,
                                    env=env).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {limit} s ({log_path})")
    except OSError as error:
        raise CheckError(f"{command[0]} did not start: {error}")
    if status != 0:
        raise CheckError(f"{command[0]} exit {status} ({log_path})")
    return Path(log_path).read_text()


# INPUTS
# The layout may rewrite its outputs while the check runs, so each is copied and its date
# compared before and after.
def snapshot(paths, work, prefix=""):
    copies = []
    dates = [Path(path).stat().st_mtime for path in paths]
    for path in paths:
        copy = work / f"{prefix}{Path(path).name}"
        shutil.copyfile(path, copy)
        copies.append(copy)
    if [Path(path).stat().st_mtime for path in paths] != dates:
        raise CheckError("the layout rewrote its outputs while they were copied; run again")
    if len(dates) > 1 and max(dates) - min(dates) > 600:
        raise CheckError(f"{' and '.join(map(str, paths))} are more than ten minutes apart, "
                         "so they may not come from one layout run")
    return copies


# ACTIVITY
def bench_window(name, text):
    figures = dict(re.findall(r"^FIGURE (\w+) (" + NUMBER + r")\s*$", text, re.M))
    if "power_from_ns" not in figures or "power_to_ns" not in figures:
        raise CheckError(f"run {name} gives no power window (FIGURE power_from_ns and power_to_ns)")
    start, end = float(figures["power_from_ns"]), float(figures["power_to_ns"])
    if end <= start:
        raise CheckError(f"run {name} gives an empty power window, {start} to {end} ns")
    verdicts = [line for line in text.split("\n") if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1].strip() != "BENCH PASS":
        raise CheckError(f"run {name} does not pass on the netlist ({verdicts[-1] if verdicts else 'no verdict'}), "
                         "so its activity is not trusted")
    return start, end


def core_period_ns(sdc):
    match = re.search(r"^create_clock -name clk -period (" + NUMBER + r")\b", Path(sdc).read_text(), re.M)
    if not match:
        raise CheckError(f"{sdc} creates no clk with a period")
    return float(match.group(1)) / 1000


def bench_run(name, test, sim_command, sources, work, period_ns):
    command = shlex.split(sim_command) + [str(source) for source in sources] + [f"+test={test}", f"+period_ns={period_ns:.3f}"]
    start, end = bench_window(name, run(command, work / f"{name}_bench.log", SIM_LIMIT_S))
    return command, start, end


def dump_activity(name, command, start, end, work):
    vcd = work / f"{name}.vcd"
    vcd.unlink(missing_ok=True)
    text = run(command + [f"+dump_file={vcd}", f"+dump_from_ns={start:.3f}", f"+dump_to_ns={end:.3f}"],
               work / f"{name}_dump.log", SIM_LIMIT_S)
    dumped = dict(re.findall(r"^DUMP (FROM|TO) (" + NUMBER + r")\s*$", text, re.M))
    for key, wanted in (("FROM", start), ("TO", end)):
        if key not in dumped or abs(float(dumped[key]) - wanted) > WINDOW_TOLERANCE_NS:
            raise CheckError(f"run {name}: the dump did not {'start' if key == 'FROM' else 'end'} at {wanted} ns")
    if not vcd.is_file() or vcd.stat().st_size == 0:
        raise CheckError(f"run {name} wrote no activity dump")
    return vcd


# POWER
def standard_cell_power(name, vcd, args, work):
    env = dict(os.environ)
    env.update({
        "POWER_LEFS": " ".join(args.lefs),
        "POWER_LIBS": " ".join(args.libs + args.macro_libs),
        "POWER_TOP": args.top,
        "POWER_SDC": args.sdc,
        "POWER_NETLIST": str(args.netlist_copy),
        "POWER_SPEF": str(args.spef_copy) if args.spef_copy else "",
        "POWER_DEF": str(args.def_copy) if args.def_copy else "",
        "POWER_RC": args.rc or "",
        "POWER_SCOPE": args.scope,
        "POWER_VCD": str(vcd),
    })
    if args.unit_netlist:
        env.update({
            "POWER_UNIT_NETLIST": str(args.unit_netlist_copy),
            "POWER_UNIT_SPEF": str(args.unit_spef_copy),
            "POWER_UNITS": " ".join(args.units),
        })
    text = run(shlex.split(args.power_command) + [args.power_script], work / f"{name}_power.log", POWER_LIMIT_S, env)

    annotated = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not unannotated:
        raise CheckError(f"{name}: no activity annotation summary in {work / f'{name}_power.log'}")
    annotated, unannotated = int(annotated.group(1)), int(unannotated.group(1))
    share = 100.0 * unannotated / max(1, annotated + unannotated)
    if share > UNANNOTATED_MAX_PCT:
        raise CheckError(f"{name}: {unannotated} of {annotated + unannotated} pins ({share:.1f}%) have no activity "
                         "from the dump")

    groups = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})", text, re.M)
        if not match:
            raise CheckError(f"{name}: no {group} row in the power report ({work / f'{name}_power.log'})")
        groups[group] = float(match.group(4))
    cells = groups["Total"] - groups["Macro"] - groups["Pad"]
    if cells <= 0.0:
        raise CheckError(f"{name}: standard-cell power is {cells} W")
    return cells, groups, annotated


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power as a share of the sustained workload's.")
    parser.add_argument("--netlist", required=True, help="the netlist that is simulated and analysed")
    parser.add_argument("--spef", help="its extracted parasitics (routed)")
    parser.add_argument("--def", dest="def_path", help="its placed DEF, for estimated parasitics without SPEF")
    parser.add_argument("--rc", help="the layer RC script for estimated parasitics")
    parser.add_argument("--top", default="hiz_cull")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--lefs", nargs="*", default=[], help="technology, cell and macro LEF, if the power tool reads them")
    parser.add_argument("--libs", nargs="+", required=True, help="typical Liberty of the standard cells")
    parser.add_argument("--macro-libs", nargs="+", required=True, help="Liberty of the macros")
    parser.add_argument("--kit-models", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--macro-models", required=True, help="folder of the macros' simulation models")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench sources, package first")
    parser.add_argument("--harness", required=True, help="the dump harness around the bench")
    parser.add_argument("--scope", default="power_dump_tb/bench/dut", help="the design's scope in the dump")
    parser.add_argument("--sim-command", required=True, help="the simulator's command line for the harness")
    parser.add_argument("--power-command", required=True, help="the power tool's command line")
    parser.add_argument("--power-script", required=True, help="the power tool's script")
    parser.add_argument("--workload-test", default="workload", help="bench run for full load")
    parser.add_argument("--idle-test", default="idle", help="bench run for idle")
    parser.add_argument("--work", required=True, help="build folder of the check")
    parser.add_argument("--unit-netlist", help="the hardened unit's routed netlist, for a level that holds copies of it")
    parser.add_argument("--unit-spef", help="the unit's SPEF, read under each of its instances")
    parser.add_argument("--units", nargs="+", default=[], help="the unit's instances in the netlist")
    args = parser.parse_args()

    work = Path(args.work)
    try:
        work.mkdir(parents=True, exist_ok=True)
        if bool(args.spef) == bool(args.def_path):
            raise CheckError("give either --spef (routed) or --def with --rc (placed, estimated wires)")
        if args.def_path and not args.rc:
            raise CheckError("estimated parasitics need --rc")
        if bool(args.unit_netlist) != bool(args.units) or bool(args.unit_netlist) != bool(args.unit_spef):
            raise CheckError("--unit-netlist, --unit-spef and --units go together")
        if args.unit_netlist and not args.spef:
            raise CheckError("the units' parasitics are routed, so the level needs its routed SPEF too")
        units = [args.unit_netlist, args.unit_spef] if args.unit_netlist else []
        layout = [args.netlist] + ([args.spef] if args.spef else [args.def_path])
        for path in layout + units + args.lefs + args.libs + args.macro_libs \
                + [args.sdc, args.harness, args.power_script] + args.bench + ([args.rc] if args.rc else []):
            if not Path(path).is_file():
                raise CheckError(f"input {path} not found")
        copies = snapshot(layout, work)
        args.netlist_copy = copies[0]
        args.spef_copy = copies[1] if args.spef else None
        args.def_copy = copies[1] if args.def_path else None
        if units:
            args.unit_netlist_copy, args.unit_spef_copy = snapshot(units, work, "unit_")

        cells = kit_cell_models(args.kit_models, work / "cells.v")
        macros = sorted(Path(args.macro_models).glob("*.v"))
        if not macros:
            raise CheckError(f"no macro model in {args.macro_models}")
        sources = [cells] + macros + ([args.unit_netlist_copy] if units else []) + [args.netlist_copy] \
            + args.bench + [args.harness]

        # Both windows are read before the long dumps, so that a missing one fails early.
        benches = {name: bench_run(name, test, args.sim_command, sources, work, core_period_ns(args.sdc))
                   for name, test in (("workload", args.workload_test), ("idle", args.idle_test))}
        results = {}
        for name, test in (("workload", args.workload_test), ("idle", args.idle_test)):
            command, start, end = benches[name]
            vcd = dump_activity(name, command, start, end, work)
            power, groups, annotated = standard_cell_power(name, vcd, args, work)
            results[name] = (start, end, power, groups)
            print(f"{name:9s} +test={test:9s} window {start:9.3f} to {end:9.3f} ns  "
                  f"cells {1e3 * power:8.3f} mW  (sequential {1e3 * groups['Sequential']:.3f}, "
                  f"combinational {1e3 * groups['Combinational']:.3f}, clock {1e3 * groups['Clock']:.3f}; "
                  f"{annotated} pins from the dump)")
    except (CheckError, OSError) as error:
        print(f"FAIL idle power ratio: {error}")
        return 1

    ratio = 100.0 * results["idle"][2] / results["workload"][2]
    parasitics = "routed SPEF" if args.spef else "wires estimated from placement"
    verdict = "PASS" if ratio <= IDLE_MAX_PCT else "FAIL"
    print(f"{verdict} idle power ratio: {ratio:.1f}% (at most {IDLE_MAX_PCT:.0f}%), standard cells "
          f"{1e3 * results['idle'][2]:.3f} mW idle over {1e3 * results['workload'][2]:.3f} mW workload, typical corner, "
          f"{parasitics}; estimate, macro pin loads from their abstracts")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
