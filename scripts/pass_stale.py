#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from four_state import rtl_sources  # noqa: E402
from scan_shift import CheckError  # noqa: E402

SIM_LIMIT_S = 300
PREFIX = "STALE_PASS_OWNER"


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


# The simulator's own report of a failed assertion is quoted as it stands, so that the line
# names the source and the scope.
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


def judge(status, lines, log_path):
    verdicts = [line[len(PREFIX) + 1:] for line in lines if re.match(rf"{PREFIX} (PASS|FAIL) ", line)]
    notes = [line[len(PREFIX) + 1:] for line in lines if line.startswith(f"{PREFIX} lane reads ")]
    assertion = first_assertion(lines)

    if len(verdicts) > 1:
        raise CheckError(f"{len(verdicts)} verdict lines ({log_path})")
    if not verdicts:
        cause = f"assertion {assertion}" if assertion else last_message(lines)
        raise CheckError(f"the simulation ended without a verdict, exit {status}: {cause} ({log_path})")

    verdict, text = verdicts[0].split(" ", 1)
    if verdict == "FAIL":
        if assertion:
            text += f", after the assertion {assertion}"
        return False, f"{text} ({log_path})"
    if status != 0:
        cause = f"assertion {assertion}" if assertion else last_message(lines)
        return False, f"the testbench passed but the simulator exit is {status}: {cause} ({log_path})"
    if assertion:
        return False, f"the testbench passed with the assertion {assertion} ({log_path})"
    return True, "; ".join([text] + notes)


def main():
    parser = argparse.ArgumentParser(description="Lane read after an epoch pass that ended behind a closed bank gate.")
    parser.add_argument("--file-list", required=True, help="the RTL file list")
    parser.add_argument("--rtl-models", nargs="+", required=True, help="macro and cell models for the RTL")
    parser.add_argument("--harness", required=True, help="the testbench")
    parser.add_argument("--sim-command", required=True, help="the simulator's command line for the testbench")
    parser.add_argument("--work", required=True, help="build folder of the check")
    parser.add_argument("--period-ns", required=True, type=float, help="core clock period")
    args = parser.parse_args()

    try:
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        log_path = work / "pass_stale.log"
        sources = rtl_sources(args.file_list) + [Path(model) for model in args.rtl_models] + [Path(args.harness)]
        command = shlex.split(args.sim_command) + [str(source) for source in sources]
        command.append(f"+period_ns={args.period_ns:.3f}")
        status, lines = run_case(command, log_path)
        passed, text = judge(status, lines, log_path)
    except (CheckError, OSError) as error:
        print(f"FAIL stale pass owner: {error}")
        return 1

    print(f"{'PASS' if passed else 'FAIL'} stale pass owner: {text}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
