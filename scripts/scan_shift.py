#!/usr/bin/env python3
import argparse
import random
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

CHAINS = 16
CORE_CHAINS = 15
FLAVOURS = ("R", "L", "SL")
KIT_MODEL_GLOBS = ("asap7sc7p5t_AO_RVT_*.v", "asap7sc7p5t_INVBUF_RVT_*.v", "asap7sc7p5t_OA_RVT_*.v",
                   "asap7sc7p5t_SEQ_RVT_*.v", "asap7sc7p5t_SIMPLE_RVT_*.v", "empty.v")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
SIM_LIMIT_S = 900


class CheckError(Exception):
    pass


# CELL MODELS
# The kit ships its cell models for RVT only, so the LVT and SLVT names are made from the same
# text. Flop and latch outputs get 20 ps, so that a shift never rests on the order of zero-delay
# events in the clock buffers and gates.
def kit_cell_models(stdcell_dir, out_path, output_delay_ns=0.02):
    stdcell_dir = Path(stdcell_dir)
    sources = []
    for pattern in KIT_MODEL_GLOBS:
        found = sorted(stdcell_dir.glob(pattern))
        if not found:
            raise CheckError(f"no cell model {pattern} in {stdcell_dir}")
        sources += found
    text = "\n".join(path.read_text() for path in sources)
    text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", rf"buf #({output_delay_ns}) (\1, \2);", text)
    parts = [text]
    for flavour in FLAVOURS[1:]:
        parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    out_path = Path(out_path)
    out_path.parent.mkdir(parents=True, exist_ok=True)
    out_path.write_text("// Generated at run time from the kit's cell models.\n" + "\n".join(parts))
    return out_path


# NETLIST
def read_instances(netlist_text):
    instances = []
    for match in INSTANCE.finditer(netlist_text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net for pin, net in PIN.findall(body)}
        instances.append((master, name, pins, match.span(3)))
    return instances


# Spare flops stay off the chains until a change stitches them in, which moves SI off the
# cluster's tie.
def scan_flops(instances):
    return [inst for inst in instances if inst[0].startswith("SDFH")
            and not (inst[1].startswith("spare_") and re.fullmatch(r"spare_c\d+_zero", inst[2].get("SI", "")))]


def read_chain_report(path):
    lines = Path(path).read_text().split("\n")
    if not lines or lines[0].split("\t")[:3] != ["chain", "clock", "length"]:
        raise CheckError(f"{path}: no chain table header")
    lengths = {}
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split("\t")
        try:
            lengths[int(fields[0])] = (fields[1], int(fields[2]))
        except (IndexError, ValueError):
            raise CheckError(f"{path}: unparsed line {line!r}")
    if sorted(lengths) != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {sorted(lengths)} listed, 0 to {CHAINS - 1} expected")
    return lengths


# A flop in the middle of the chain takes its predecessor's SI net, so the predecessor drops
# out and the chain is one stage short with the opposite polarity.
def break_chain(netlist, out_path):
    text = Path(netlist).read_text()
    flops = scan_flops(read_instances(text))
    by_output = {pins.get("QN"): (master, name, pins, span) for master, name, pins, span in flops}
    candidates = []
    for master, name, pins, span in flops:
        previous = by_output.get(pins.get("SI"))
        if previous and previous[2].get("SI") in by_output:
            candidates.append(((master, name, pins, span), previous))
    if not candidates:
        raise CheckError(f"{netlist}: no flop with two scan flops ahead of it")
    (master, name, pins, span), previous = candidates[len(candidates) // 2]
    body = text[span[0]:span[1]]
    moved = re.sub(r"\.SI\s*\(\s*" + re.escape(pins["SI"]) + r"\s*\)", lambda _: f".SI({previous[2]['SI']} )",
                   body, count=1)
    if moved == body:
        raise CheckError(f"could not move the SI of {name}")
    out_path = Path(out_path)
    out_path.parent.mkdir(parents=True, exist_ok=True)
    out_path.write_text(text[:span[0]] + moved + text[span[1]:])
    return name, previous[1], out_path


# PATTERN
# Each chain gets an alternating run, a walking one at its own offset and a pseudo-random run,
# each longer than the longest chain, then a flush. The random run makes the measured delay
# unique.
def chain_patterns(run):
    patterns = []
    for chain in range(CHAINS):
        generator = random.Random(1000 + chain)
        alternating = [(t + chain) & 1 for t in range(run)]
        walking = [1 if t == 3 + 5 * chain else 0 for t in range(run)]
        scrambled = [generator.getrandbits(1) for _ in range(run)]
        flush = [(t // 3 + chain) & 1 for t in range(run)]
        patterns.append(alternating + walking + scrambled + flush)
    return patterns


def write_pattern(patterns, path):
    length = len(patterns[0])
    with open(path, "w") as handle:
        for t in range(length):
            handle.write("".join(str(patterns[chain][t]) for chain in reversed(range(CHAINS))) + "\n")
    return length


# MEASURE
def measure(sent, seen, max_delay):
    sent_text = "".join(map(str, sent))
    flipped = sent_text.translate(str.maketrans("01", "10"))
    matches = []
    for delay in range(0, max_delay + 1):
        tail = seen[delay:]
        if sent_text[:len(tail)] == tail:
            matches.append((delay, 0))
        if flipped[:len(tail)] == tail:
            matches.append((delay, 1))
    return matches


def run_simulation(sim_command, sources, pattern_path, length, log_path):
    command = shlex.split(sim_command) + [str(source) for source in sources] + [
        f"+pattern={pattern_path}", f"+length={length}"]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SIM_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation ran past {SIM_LIMIT_S} s ({log_path})")
    except OSError as error:
        raise CheckError(f"simulator did not start: {error}")
    lines = Path(log_path).read_text().split("\n")
    if status != 0:
        raise CheckError(f"simulator exit {status} ({log_path})")
    if "SHIFT DONE" not in lines:
        raise CheckError(f"simulation ended before the last shift ({log_path})")
    rows = {}
    for line in lines:
        match = re.fullmatch(r"SHIFT (\d+) ([01xzXZ]{16})", line.strip())
        if match:
            rows[int(match.group(1))] = match.group(2).lower()
        elif line.startswith("SHIFT") and line.strip() != "SHIFT DONE":
            raise CheckError(f"unparsed line {line!r} ({log_path})")
    if sorted(rows) != list(range(length + 1)):
        raise CheckError(f"{len(rows)} shift lines, {length + 1} expected ({log_path})")
    return ["".join(rows[t][CHAINS - 1 - chain] for t in range(length + 1)) for chain in range(CHAINS)]


# A level of hardened units: each chain runs through the units' chains of the same number and
# then through the level's own flops, so its length is the units' lengths plus the level's own.
def unit_instances(netlist_text, unit_text, names):
    modules = re.findall(r"^\s*module\s+(\w+)", unit_text, re.M)
    if len(modules) != 1:
        raise CheckError(f"the unit netlist holds {len(modules)} modules, one expected")
    placed = {name: master for master, name, _, _ in read_instances(netlist_text)}
    for name in names:
        if placed.get(name) != modules[0]:
            raise CheckError(f"the netlist has no instance {name} of {modules[0]}")
    return modules[0]


def check(args, netlist, label):
    work = Path(args.work)
    report = read_chain_report(args.chains)
    netlist_text = Path(netlist).read_text()
    flops = scan_flops(read_instances(netlist_text))
    own_flops = len(flops)
    unit_report = {}
    unit_flops = 0
    if args.unit_netlist:
        unit_text = Path(args.unit_netlist).read_text()
        unit_instances(netlist_text, unit_text, args.units)
        unit_report = read_chain_report(args.unit_chains)
        unit_flops = len(scan_flops(read_instances(unit_text)))
        for chain, (clock, own) in report.items():
            unit_clock, unit_length = unit_report[chain]
            if unit_clock != clock:
                raise CheckError(f"chain {chain} is on {clock}, the unit's chain {chain} on {unit_clock}")
            report[chain] = (clock, own + len(args.units) * unit_length)
    total_flops = own_flops + len(args.units) * unit_flops
    longest = max(length for _, length in report.values())
    run = longest + 8
    patterns = chain_patterns(run)
    pattern_path = work / "pattern.mem"
    length = write_pattern(patterns, pattern_path)
    cells = kit_cell_models(args.kit_models, work / "cells.v")
    units = [args.unit_netlist] if args.unit_netlist else []
    sources = [cells] + sorted(Path(args.macro_models).glob("*.v")) + units + [netlist, args.harness]
    seen = run_simulation(args.sim_command, sources, pattern_path.resolve(), length, work / f"{label}.log")

    failures = []
    measured_total = 0
    split = "  unit  own" if unit_report else ""
    print(f"chain  clock{split}  report  measured  polarity")
    for chain in range(CHAINS):
        clock, expected = report[chain]
        parts = f"  {unit_report[chain][1]:4d}  {expected - len(args.units) * unit_report[chain][1]:3d}" \
            if unit_report else ""
        wanted_clock = "clk" if chain < CORE_CHAINS else "hclk"
        if clock != wanted_clock:
            failures.append(f"chain {chain} is on {clock}, {wanted_clock} planned")
        matches = measure(patterns[chain], seen[chain], longest + 64)
        if len(matches) != 1:
            state = "none" if not matches else f"{len(matches)} delays"
            print(f"{chain:5d}  {clock:5s}{parts}  {expected:6d}  {state:>8s}  -")
            failures.append(f"chain {chain}: scan_out matches its pattern at {state}, once expected")
            continue
        delay, inverted = matches[0]
        measured_total += delay
        print(f"{chain:5d}  {clock:5s}{parts}  {expected:6d}  {delay:8d}  {'inverted' if inverted else 'true'}")
        if delay != expected:
            source = "the chain reports add up to" if unit_report else "the layout's report has"
            failures.append(f"chain {chain}: {delay} stages shift, {source} {expected}")
        if inverted != delay % 2:
            failures.append(f"chain {chain}: {'inverted' if inverted else 'true'} after {delay} QN stages")
    if measured_total != total_flops:
        held = f"the netlists have {own_flops} + {len(args.units)} x {unit_flops} =" if unit_report else "the netlist has"
        failures.append(f"{measured_total} flops shift on the chains, {held} {total_flops} scan flops")
    return failures, total_flops, longest


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("--netlist", required=True, help="the scan-stitched netlist")
    parser.add_argument("--chains", required=True, help="the layout's chain report (chain, clock, length)")
    parser.add_argument("--kit-models", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--macro-models", required=True, help="folder of the macros' simulation models")
    parser.add_argument("--harness", required=True, help="the shift harness")
    parser.add_argument("--sim-command", required=True, help="the simulator's command line for the harness")
    parser.add_argument("--work", required=True, help="build folder of the check")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="run on a copy of the netlist with one SI connection moved")
    parser.add_argument("--unit-netlist", help="the hardened unit's stitched netlist, for a level that holds copies of it")
    parser.add_argument("--unit-chains", help="the unit's chain report")
    parser.add_argument("--units", nargs="+", default=[], help="the unit's instances in the netlist")
    args = parser.parse_args()

    try:
        netlist = Path(args.netlist)
        if not netlist.is_file():
            raise CheckError(f"no netlist {netlist}")
        # The layout may rewrite its netlist and report while the check runs, so both are copied first.
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        snapshot = work / f"{netlist.parent.name}_{netlist.name}"
        shutil.copyfile(netlist, snapshot)
        shutil.copyfile(args.chains, work / "scan_chains.tsv")
        args.chains = work / "scan_chains.tsv"
        if bool(args.unit_netlist) != bool(args.units) or bool(args.unit_netlist) != bool(args.unit_chains):
            raise CheckError("--unit-netlist, --unit-chains and --units go together")
        if args.unit_netlist:
            unit_netlist = Path(args.unit_netlist)
            if not unit_netlist.is_file():
                raise CheckError(f"no unit netlist {unit_netlist}")
            args.unit_netlist = work / f"unit_{unit_netlist.name}"
            shutil.copyfile(unit_netlist, args.unit_netlist)
            shutil.copyfile(args.unit_chains, work / "unit_scan_chains.tsv")
            args.unit_chains = work / "unit_scan_chains.tsv"
        netlist = snapshot
        label = netlist.stem
        if args.broken:
            flop, skipped, netlist = break_chain(netlist, Path(args.work) / "broken" / netlist.name)
            label = f"{label}_broken"
            print(f"broken copy {netlist}: {flop} takes the SI of {skipped}")
        failures, flops, longest = check(args, netlist, label)
    except (CheckError, OSError) as error:
        print(f"FAIL scan shift: {error}")
        return 1

    for failure in failures:
        print(f"  {failure}")
    verdict = "FAIL" if failures else "PASS"
    faults = f"{len(failures)} fault{'' if len(failures) == 1 else 's'}"
    print(f"{verdict} scan shift: {CHAINS} chains, {flops} scan flops, longest chain {longest}, "
          f"{faults} ({args.netlist}{', broken copy' if args.broken else ''})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
