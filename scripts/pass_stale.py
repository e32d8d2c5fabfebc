#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from harness_run import (CheckError, add_run_arguments, first_assertion, harness_command,  # noqa: E402
                         run_harness, spoiled_pass, verdict_line)

PREFIX = "STALE_PASS_OWNER"


def judge(status, lines, log_path):
    verdict, text = verdict_line(status, lines, PREFIX, log_path)[len(PREFIX) + 1:].split(" ", 1)
    notes = [line[len(PREFIX) + 1:] for line in lines if line.startswith(f"{PREFIX} lane reads ")]

    if verdict == "FAIL":
        assertion = first_assertion(lines, PREFIX)
        if assertion:
            text += f", after the assertion {assertion}"
        return False, f"{text} ({log_path})"
    fault = spoiled_pass(status, lines, PREFIX, log_path)
    if fault:
        return False, fault
    return True, "; ".join([text] + notes)


def main():
    parser = argparse.ArgumentParser(description="Lane read after an epoch pass that ended behind a closed bank gate.")
    add_run_arguments(parser)
    args = parser.parse_args()

    try:
        log_path = Path(args.work) / "pass_stale.log"
        status, lines = run_harness(harness_command(args), log_path)
        passed, text = judge(status, lines, log_path)
    except (CheckError, OSError) as error:
        print(f"FAIL stale pass owner: {error}")
        return 1

    print(f"{'PASS' if passed else 'FAIL'} stale pass owner: {text}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
