#!/usr/bin/env python3
import argparse
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckError, kit_cell_models  # noqa: E402

SIM_LIMIT_S = 900
CONTROLS = ("dep_ann_ready", "dep_ready", "prim_ready", "alloc_valid", "ahb_hreadyout", "ahb_hresp")

# The bad inputs, by the file that they change: the unit's slave loses the reset of its ready
# flop, so ahb_hreadyout has no known value, or the pair's join loses the reset of its output
# valid, so alloc_valid is unknown until the join first loads it.
BROKEN = {
    "ahb_slave.sv": ("    if (!rst_n) begin\n      ready_q <= 1'b1;\n", "    if (!rst_n) begin\n"),
    "pair_join.sv": ("    if (!rst_n) begin\n      out_valid <= 1'b0;\n", "    if (!rst_n) begin\n"),
}


# Several lists may name one file under two paths (the pair's and the unit's copy of a wrapper);
# the first is kept if the two are the same text.
def rtl_sources(file_lists):
    sources = []
    by_name = {}
    for file_list in file_lists:
        listed = 0
        for line in Path(file_list).read_text().split("\n"):
            line = re.sub(r"//.*", "", line).strip()
            if line and not line.startswith(("+", "-")):
                path = Path(line)
                if not path.is_file():
                    raise CheckError(f"{file_list} lists {line}, which does not exist")
                listed += 1
                if path.name in by_name:
                    if by_name[path.name].read_text() != path.read_text():
                        raise CheckError(f"{by_name[path.name]} and {path} differ")
                    continue
                by_name[path.name] = path
                sources.append(path)
        if not listed:
            raise CheckError(f"{file_list} lists no source")
    return sources


def broken_rtl(sources, work, broken_file):
    if broken_file not in BROKEN:
        raise CheckError(f"no bad copy of {broken_file}")
    broken_from, broken_to = BROKEN[broken_file]
    folder = work / "broken"
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    changed = False
    for source in sources:
        copy = folder / source.name
        text = source.read_text()
        if source.name == broken_file:
            if broken_from not in text:
                raise CheckError(f"{source} no longer has the reset that the bad copy removes")
            text = text.replace(broken_from, broken_to, 1)
            changed = True
        copy.write_text(text)
        copies.append(copy)
    if not changed:
        raise CheckError(f"no {broken_file} among the sources")
    return copies


def core_period_ns(sdc):
    match = re.search(r"^create_clock -name clk -period ([0-9.]+)\b", Path(sdc).read_text(), re.M)
    if not match:
        raise SystemExit(f"FAIL four-state reset: {sdc} creates no clk with a period")
    return float(match.group(1)) / 1000


def simulate(name, sim_command, sources, work, period_ns):
    log_path = work / f"{name}.log"
    command = shlex.split(sim_command) + [str(source) for source in sources] + [f"+period_ns={period_ns:.3f}"]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SIM_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name}: simulation ran past {SIM_LIMIT_S} s ({log_path})")
    except OSError as error:
        raise CheckError(f"{name}: simulator did not start: {error}")
    if status != 0:
        raise CheckError(f"{name}: simulator exit {status} ({log_path})")

    result = {"unknown_lines": [], "known": {}, "samples": None, "unknown": None, "data": None}
    for line in log_path.read_text().split("\n"):
        line = line.strip()
        if not line.startswith("FOUR_STATE"):
            continue
        if match := re.fullmatch(r"FOUR_STATE DONE samples (\d+) unknown (\d+)", line):
            result["samples"], result["unknown"] = int(match.group(1)), int(match.group(2))
        elif match := re.fullmatch(r"FOUR_STATE known (\w+) from (-?[\d.]+) ns", line):
            result["known"][match.group(1)] = float(match.group(2))
        elif match := re.fullmatch(r"FOUR_STATE data unknown bits (\d+) of 224 .*, (\d+) with valid high", line):
            result["data"] = (int(match.group(1)), int(match.group(2)))
        elif line.startswith("FOUR_STATE unknown"):
            result["unknown_lines"].append(line[len("FOUR_STATE "):])
        else:
            raise CheckError(f"{name}: unparsed line {line!r} ({log_path})")
    if result["samples"] is None or result["data"] is None:
        raise CheckError(f"{name}: the run ended before its summary ({log_path})")
    if sorted(result["known"]) != sorted(CONTROLS):
        raise CheckError(f"{name}: control outputs {sorted(result['known'])} reported ({log_path})")
    return result


def main():
    parser = argparse.ArgumentParser(description="Four-state run: no control output unknown after both resets.")
    parser.add_argument("--file-list", nargs="+", required=True, help="the RTL file lists")
    parser.add_argument("--rtl-models", nargs="+", required=True, help="macro and cell models for the RTL run")
    parser.add_argument("--netlist", nargs="*", default=[], help="netlists to run as well")
    parser.add_argument("--kit-models", help="the kit's verilog/stdcell folder, for the netlists")
    parser.add_argument("--macro-models", help="folder of the macros' simulation models, for the netlists")
    parser.add_argument("--harness", required=True, help="the four-state harness")
    parser.add_argument("--rtl-command", required=True, help="the simulator's command line for the RTL")
    parser.add_argument("--netlist-command", help="the simulator's command line for a netlist")
    parser.add_argument("--work", required=True, help="build folder of the check")
    parser.add_argument("--sdc", required=True, help="the functional constraints, for the core period")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="run on a copy of the RTL with the reset of one control flop removed")
    parser.add_argument("--break-file", default="ahb_slave.sv", choices=sorted(BROKEN),
                        help="the source that the bad copy changes")
    parser.add_argument("--unit-netlist", help="the hardened unit's netlist, run with each netlist that instantiates it")
    args = parser.parse_args()
    period_ns = core_period_ns(args.sdc)

    work = Path(args.work)
    runs = []
    try:
        work.mkdir(parents=True, exist_ok=True)
        harness = Path(args.harness)
        sources = rtl_sources(args.file_list)
        if args.broken:
            runs.append(("rtl_broken", args.rtl_command,
                         broken_rtl(sources, work, args.break_file) + args.rtl_models + [harness]))
        else:
            runs.append(("rtl", args.rtl_command, sources + args.rtl_models + [harness]))
            if args.netlist:
                if not (args.kit_models and args.macro_models and args.netlist_command):
                    raise CheckError("a netlist run needs --kit-models, --macro-models and --netlist-command")
                cells = kit_cell_models(args.kit_models, work / "cells.v")
                macros = sorted(Path(args.macro_models).glob("*.v"))
                if not macros:
                    raise CheckError(f"no macro model in {args.macro_models}")
                if args.unit_netlist:
                    unit = Path(args.unit_netlist)
                    if not unit.is_file():
                        raise CheckError(f"no unit netlist {unit}")
                    macros.append(work / f"unit_{unit.name}")
                    shutil.copyfile(unit, macros[-1])
            for netlist in map(Path, args.netlist):
                if not netlist.is_file():
                    raise CheckError(f"no netlist {netlist}")
                snapshot = work / f"{netlist.parent.name}_{netlist.name}"
                shutil.copyfile(netlist, snapshot)
                runs.append((snapshot.stem, args.netlist_command, [cells] + macros + [snapshot, harness]))

        failures = []
        samples = 0
        print("run                    samples  unknown  data bits unknown at the end")
        for name, command, files in runs:
            result = simulate(name, command, files, work, period_ns)
            samples += result["samples"]
            print(f"{name:22s} {result['samples']:7d}  {result['unknown']:7d}  {result['data'][0]:3d} of 224")
            for control in CONTROLS:
                print(f"    {control:14s} known from {result['known'][control]:.3f} ns")
            for line in result["unknown_lines"]:
                print(f"    {line}")
            if result["samples"] == 0:
                failures.append(f"{name}: no sample taken")
            if result["unknown"]:
                failures.append(f"{name}: {result['unknown']} unknown control samples after reset")
            if result["data"][1]:
                failures.append(f"{name}: alloc_data unknown while alloc_valid is high")
    except (CheckError, OSError) as error:
        print(f"FAIL four-state reset: {error}")
        return 1

    for failure in failures:
        print(f"  {failure}")
    names = ", ".join(name for name, _, _ in runs)
    verdict = "FAIL" if failures else "PASS"
    faults = f"{len(failures)} fault{'' if len(failures) == 1 else 's'}"
    print(f"{verdict} four-state reset: {faults}, {samples} samples of "
          f"{len(CONTROLS)} control outputs after 25 ns of both resets ({names})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
