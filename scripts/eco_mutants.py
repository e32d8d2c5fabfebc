#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TREES = ("rtl", "tb", "model", "tests/cases")


def make_copy(source, mutant, work):
    copy = work / "src"
    if copy.exists():
        shutil.rmtree(copy)
    for tree in TREES:
        shutil.copytree(source / tree, copy / tree, ignore=shutil.ignore_patterns("__pycache__"))
    with open(mutant) as patch:
        result = subprocess.run(["patch", "-d", str(copy), "-p1", "--no-backup-if-mismatch", "-s"],
                                stdin=patch, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{mutant.name} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return copy


# The design file and configuration point at the mutant's copy; everything else is the
# project's own sign-off configuration.
def make_config(design, config, source, copy, work):
    text = Path(design).read_text()
    old = str(source).rstrip("/") + "/"
    if old not in text:
        raise RuntimeError(f"{design} names no file in {source}")
    (work / "design.json").write_text(text.replace(old, str(copy) + "/"))
    lines = Path(config).read_text().splitlines()
    settings = [f'design = "{work / "design.json"}"' if re.match(r"design\s*=", line) else line for line in lines]
    if settings == lines:
        raise RuntimeError(f"{config} has no design key")
    path = work / Path(config).name
    path.write_text("\n".join(settings) + "\n")
    return path


# The first error of a failing run: the bench's own message, or the assertion that stopped it.
def first_error(out, item):
    log = out / "bench" / f"run.{item['name'].removeprefix('run/')}.log"
    if log.is_file():
        for line in log.read_text(errors="replace").splitlines():
            if "%Error" not in line:
                continue
            if "hiz_cull_tb.fail: " in line:
                return line.split("hiz_cull_tb.fail: ", 1)[1][:110]
            match = re.search(r"(\w+\.sv:\d+): Assertion failed", line)
            return f"assertion at {match.group(1)}" if match else line.strip()[:110]
    return item["text"][:110]


def judge(mutant, source, design, config, work):
    copy = make_copy(source, mutant, work)
    path = make_config(design, config, source, copy, work)
    out = work / "signoff"
    with open(work / "signoff.log", "w") as log:
        status = subprocess.run(["signoff", "run", str(path), "--only", "design,bench", "--out", str(out)],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    report = out / "report.json"
    if not report.is_file():
        raise RuntimeError(f"{mutant.name}: sign-off wrote no report (exit {status}), see {work / 'signoff.log'}")
    checks = json.loads(report.read_text())["checks"]
    if "bench" not in checks:
        raise RuntimeError(f"{mutant.name}: no bench check in {report}")
    failed = []
    for check in ("design", "bench"):
        for item in checks[check].get("items", []):
            if item["status"] != "pass":
                failed.append(f"{item['name']}: {first_error(out, item)}")
    if checks["bench"]["status"] != "pass" and not failed:
        failed.append(f"bench {checks['bench']['status']}")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Run sign-off's bench on each hand-made mutant of the patched sources.")
    parser.add_argument("mutants", nargs="+", type=Path, help="patches against the patched copy")
    parser.add_argument("--source", type=Path, required=True, help="the patched copy")
    parser.add_argument("--design", required=True, help="design file of the patched copy")
    parser.add_argument("--config", required=True, help="sign-off configuration to copy")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    jobs = min(args.jobs, 6)
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {mutant: pool.submit(judge, mutant, args.source, args.design, args.config,
                                       args.work / mutant.stem)
                   for mutant in args.mutants}

    survivors = 0
    for mutant, future in futures.items():
        try:
            failed = future.result()
        except (OSError, RuntimeError, ValueError, KeyError) as error:
            print(f"ERROR     {mutant.stem}: {error}")
            survivors += 1
            continue
        if failed:
            print(f"caught    {mutant.stem}: {len(failed)} failing")
            for name in failed:
                print(f"            {name}")
        else:
            print(f"SURVIVED  {mutant.stem}: every bench run passed")
            survivors += 1
    print(f"eco mutants: {len(futures) - survivors} of {len(futures)} caught")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
