#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from harness_run import (CheckError, add_run_arguments, harness_command, run_harness, spoiled_pass,  # noqa: E402
                         verdict_line)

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


def judge(status, lines, log_path, limit, interval, primitives):
    result = verdict_line(status, lines, PREFIX, log_path)
    notes = [line[len(PREFIX) + 1:] for line in lines if line.startswith(f"{PREFIX} stream latencies")]

    match = RESULT.match(result.strip())
    if not match:
        verdict, text = result[len(PREFIX) + 1:].split(" ", 1)
        if verdict == "PASS":
            raise CheckError(f"the result line gives no figures: {result.strip()} ({log_path})")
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
    fault = spoiled_pass(status, lines, PREFIX, log_path)
    if fault:
        return False, fault
    return True, text


def main():
    parser = argparse.ArgumentParser(description="Acceptance to alloc_valid over a stream of four-tile primitives.")
    add_run_arguments(parser)
    parser.add_argument("--limits", required=True, help="the level's locked limits, which bound the latency")
    parser.add_argument("--interval", type=int, default=2, help="cycles from one acceptance to the next offer")
    parser.add_argument("--primitives", type=int, default=400, help="records in the stream")
    args = parser.parse_args()

    try:
        limit = latency_limit(args.limits)
        log_path = Path(args.work) / f"latency_stream_interval{args.interval}.log"
        command = harness_command(args) + [f"+limit_cycles={limit}", f"+interval={args.interval}",
                                           f"+primitives={args.primitives}"]
        status, lines = run_harness(command, log_path)
        passed, text = judge(status, lines, log_path, limit, args.interval, args.primitives)
    except (CheckError, OSError) as error:
        print(f"FAIL latency stream: {error}")
        return 1

    print(f"{'PASS' if passed else 'FAIL'} latency stream: {text}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
