#!/usr/bin/env python3
"""Run every bench run with the strip slot checker bound in, and judge the logs."""
import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--runs", required=True, help="one line for each bench run: its plusargs, a tab and its command")
parser.add_argument("--design", default="design.json")
parser.add_argument("--out", required=True)
parser.add_argument("--jobs", type=int, default=1)
parser.add_argument("--timeout", type=float, default=300.0, help="seconds for one run")
parser.add_argument("--error-line", action="append", default=[], metavar="REGEX",
                    help="a line of the simulator's that fails the run")
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
strips = ("prior", "current")
summary = re.compile(r"^SLOT CHECK (prior|current) strip: (\d+) reads, (\d+) words checked$")
error_lines = [re.compile(pattern) for pattern in [r"%Error", r"Assertion failed", *args.error_line]]
failed = []

# RUNS
# Each run of the design's bench needs exactly one command.
commands = {}
for number, line in enumerate(Path(args.runs).read_text().splitlines(), 1):
    if "\t" not in line:
        failed.append(f"{args.runs} line {number}: no tab between plusargs and command")
        continue
    plusargs, command = line.split("\t", 1)
    if plusargs in commands:
        failed.append(f"{args.runs} line {number}: a second command for {plusargs}")
    commands[plusargs] = command
runs = design["bench"]["plusargs"]
for plusargs in sorted(set(commands) - set(runs)):
    failed.append(f"{plusargs}: not a run of {args.design}")
for plusargs in runs:
    if plusargs not in commands:
        failed.append(f"{plusargs}: no command in {args.runs}")


# The first clock's period goes last, as in the sign-off bench
period = design["clocks"][0]["period_ns"]


def run(plusargs):
    name = re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_")
    log_path = out / f"{name}.log"
    command = [*shlex.split(commands[plusargs]), f"+period_ns={period:g}"]
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, log_path.read_text(errors="replace").splitlines()


# VERDICT
# A run passes only when it exits with status 0, prints no error line, ends
# its bench with BENCH PASS and then prints both strips' summaries.
def judge(plusargs, status, lines):
    problems = []
    if status is None:
        problems.append(f"timed out after {args.timeout:.0f} s")
    elif status != 0:
        problems.append(f"exit status {status}")
    errors = [line for line in lines if any(pattern.search(line) for pattern in error_lines)]
    if errors:
        problems.append(f"{len(errors)} error lines, the first: {errors[0].strip()}")
    verdicts = [index for index, line in enumerate(lines) if line.startswith("BENCH")]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        problems.append(failures[0].strip())
    if not verdicts or lines[verdicts[-1]].strip() != "BENCH PASS":
        problems.append("the bench did not end with BENCH PASS")
    found = {}
    for line in lines[verdicts[-1] + 1 if verdicts else 0:]:
        if not line.startswith("SLOT CHECK"):
            continue
        match = summary.match(line.strip())
        if not match:
            problems.append(f"unread summary line: {line.strip()}")
        elif match.group(1) in found:
            problems.append(f"a second summary of the {match.group(1)} strip")
        else:
            found[match.group(1)] = int(match.group(3))
    missing = [strip for strip in strips if strip not in found]
    if missing:
        problems.append(f"no checker summary after the bench's verdict for the {' and '.join(missing)} strip")
    return problems, found


checked = dict.fromkeys(strips, 0)
to_run = [plusargs for plusargs in runs if plusargs in commands]
width = max(len(plusargs) for plusargs in runs)
with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
    results = list(pool.map(run, to_run))
for plusargs, (status, lines) in zip(to_run, results):
    problems, found = judge(plusargs, status, lines)
    failed.extend(f"{plusargs}: {problem}" for problem in problems)
    for strip, words in found.items():
        checked[strip] += words
    verdict = "FAIL" if problems else "pass"
    print(f"{verdict}  {plusargs:{width}s}  prior words {found.get('prior', 0):>9}  current words {found.get('current', 0):>9}")

# Reads that were never checked would make the check empty
for strip, words in checked.items():
    if words == 0:
        failed.append(f"no {strip} strip word was checked in any run")

for line in failed:
    print(f"slot_check: FAIL: {line}")
if failed:
    sys.exit(1)
print(f"SLOT CHECK PASS: {len(runs)} runs")
