#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from four_state import rtl_sources  # noqa: E402
from scan_shift import CheckError  # noqa: E402

SIM_LIMIT_S = 300
PREFIX = "LATENCY_STREAM"
LIMIT_FIGURE = "bench_cull_latency_cycles"
RESULT = re.compile(rf"^{PREFIX} (PASS|FAIL) largest (\d+) cycles over (\d+) primitives at interval (\d+), "
                    r"isolated (\d+) over (\d+), lanes (\d+), limit (\d+)$")


def latency_limit(limits_path):
    try:
        limits = tomllib.loads(Path(limits_path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read {limits_path}: {error}")
    for goal in limits.get("goal", []):
        if goal.get("figure") == LIMIT_FIGURE and isinstance(goal.get("max"), int):
            return goal["max"]
    raise CheckError(f"{limits_path} has no maximum for {LIMIT_FIGURE}")


def run_case(command, log_path):
    try:
        process = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                 errors="replace", timeout=SIM_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {SIM_LIMIT_S} s")
    except OSError as error:
        raise CheckError(f"the simulator did not start: {error}")
    log_path.write_text(process.stdout)
    return process.returncode, process.stdout.split("\n")


def first_assertion(lines):
    for line in lines:
        if not line.startswith(PREFIX) and re.search(r"assert", line, re.I):
            return line.strip()
    return None


def last_message(lines):
    for line in reversed(lines):
        if line.strip() and not line.startswith(PREFIX):
            return line.strip()
    return "no output"


def judge(status, lines, log_path, limit, interval, primitives):
    verdicts = [line for line in lines if re.match(rf"{PREFIX} (PASS|FAIL) ", line)]
    notes = [line[len(PREFIX) + 1:] for line in lines if line.startswith(f"{PREFIX} stream latencies")]
    assertion = first_assertion(lines)

    if len(verdicts) > 1:
        raise CheckError(f"{len(verdicts)} verdict lines ({log_path})")
    if not verdicts:
        cause = f"assertion {assertion}" if assertion else last_message(lines)
        raise CheckError(f"the simulation ended without a verdict, exit {status}: {cause} ({log_path})")

    match = RESULT.match(verdicts[0].strip())
    if not match:
        verdict, text = verdicts[0][len(PREFIX) + 1:].split(" ", 1)
        if verdict == "PASS":
            raise CheckError(f"the result line gives no figures: {verdicts[0].strip()} ({log_path})")
        return False, f"{text.strip()} ({log_path})"

    verdict = match.group(1)
    largest, count, seen_interval, isolated, isolated_count, lanes, seen_limit = map(int, match.groups()[1:])
    text = (f"largest {largest} cycles over {count} four-tile primitives at an interval of {seen_interval} and "
            f"{isolated} over {isolated_count} isolated ones, {lanes} lanes, limit {limit}")
    if notes:
        text += f"; {notes[0]}"

    if seen_limit != limit or seen_interval != interval:
        return False, f"the testbench ran with limit {seen_limit} and interval {seen_interval} ({log_path})"
    if count != primitives or isolated_count == 0:
        return False, f"{count} of {primitives} stream records and {isolated_count} isolated ones measured ({log_path})"
    if max(largest, isolated) > limit:
        return False, f"{text} ({log_path})"
    if verdict == "FAIL":
        return False, f"the testbench failed within the limit: {text} ({log_path})"
    if status != 0:
        cause = f"assertion {assertion}" if assertion else last_message(lines)
        return False, f"the testbench passed but the simulator exit is {status}: {cause} ({log_path})"
    if assertion:
        return False, f"the testbench passed with the assertion {assertion} ({log_path})"
    return True, text


def main():
    parser = argparse.ArgumentParser(description="Acceptance to alloc_valid over a stream of four-tile primitives.")
    parser.add_argument("--file-list", required=True, help="the RTL file list")
    parser.add_argument("--rtl-models", nargs="+", required=True, help="macro and cell models for the RTL")
    parser.add_argument("--harness", required=True, help="the testbench")
    parser.add_argument("--sim-command", required=True, help="the simulator's command line for the testbench")
    parser.add_argument("--work", required=True, help="build folder of the check")
    parser.add_argument("--period-ns", required=True, type=float, help="core clock period")
    parser.add_argument("--limits", required=True, help="the level's locked limits, which bound the latency")
    parser.add_argument("--interval", type=int, default=2, help="cycles from one acceptance to the next offer")
    parser.add_argument("--primitives", type=int, default=400, help="records in the stream")
    args = parser.parse_args()

    try:
        limit = latency_limit(args.limits)
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        log_path = work / f"latency_stream_interval{args.interval}.log"
        sources = rtl_sources(args.file_list) + [Path(model) for model in args.rtl_models] + [Path(args.harness)]
        command = shlex.split(args.sim_command) + [str(source) for source in sources]
        command += [f"+period_ns={args.period_ns:.3f}", f"+limit_cycles={limit}", f"+interval={args.interval}",
                    f"+primitives={args.primitives}"]
        status, lines = run_case(command, log_path)
        passed, text = judge(status, lines, log_path, limit, args.interval, args.primitives)
    except (CheckError, OSError) as error:
        print(f"FAIL latency stream: {error}")
        return 1

    print(f"{'PASS' if passed else 'FAIL'} latency stream: {text}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
