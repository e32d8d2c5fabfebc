import re
import shlex
import subprocess
from pathlib import Path

from four_state import rtl_sources
from scan_shift import CheckError

SIM_LIMIT_S = 300


def add_run_arguments(parser):
    parser.add_argument("--file-list", required=True, help="the RTL file list")
    parser.add_argument("--rtl-models", nargs="+", required=True, help="macro and cell models for the RTL")
    parser.add_argument("--harness", required=True, help="the testbench")
    parser.add_argument("--sim-command", required=True, help="the simulator's command line for the testbench")
    parser.add_argument("--work", required=True, help="build folder of the check")
    parser.add_argument("--period-ns", required=True, type=float, help="core clock period")


def harness_command(args):
    sources = rtl_sources([args.file_list]) + [Path(model) for model in args.rtl_models] + [Path(args.harness)]
    command = shlex.split(args.sim_command) + [str(source) for source in sources]
    return command + [f"+period_ns={args.period_ns:.3f}"]


def run_harness(command, log_path):
    log_path.parent.mkdir(parents=True, exist_ok=True)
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
def first_assertion(lines, prefix):
    for line in lines:
        if not line.startswith(prefix) and re.search(r"assert", line, re.I):
            return line.strip()
    return None


def last_message(lines, prefix):
    for line in reversed(lines):
        if line.strip() and not line.startswith(prefix):
            return line.strip()
    return "no output"


def failure_cause(lines, prefix):
    assertion = first_assertion(lines, prefix)
    return f"assertion {assertion}" if assertion else last_message(lines, prefix)


def verdict_line(status, lines, prefix, log_path):
    verdicts = [line for line in lines if re.match(rf"{prefix} (PASS|FAIL) ", line)]
    if len(verdicts) > 1:
        raise CheckError(f"{len(verdicts)} verdict lines ({log_path})")
    if not verdicts:
        raise CheckError(f"the simulation ended without a verdict, exit {status}: "
                         f"{failure_cause(lines, prefix)} ({log_path})")
    return verdicts[0]


# A testbench PASS still fails on a nonzero exit or on an assertion that the simulator reported.
def spoiled_pass(status, lines, prefix, log_path):
    if status != 0:
        return f"the testbench passed but the simulator exit is {status}: {failure_cause(lines, prefix)} ({log_path})"
    assertion = first_assertion(lines, prefix)
    if assertion:
        return f"the testbench passed with the assertion {assertion} ({log_path})"
    return None
