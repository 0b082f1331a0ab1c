#!/usr/bin/env python3
"""Run every bench run with the strip slot checker bound in, and judge the logs."""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--bench", required=True, help="bench executable built with tb/strip_checker.sv")
parser.add_argument("--design", default="design.json")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=float, default=120.0)
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())
period = design["clocks"][0]["period_ns"]
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
summary = re.compile(r"^SLOT CHECK (prior|current) strip: (\d+) reads, (\d+) words checked$")
failed = []
checked = {"prior": 0, "current": 0}

for plusargs in design["bench"]["plusargs"]:
    name = re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_")
    command = [args.bench, *plusargs.split(), f"+period_ns={period:g}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        failed.append(f"{plusargs}: timed out after {args.timeout:.0f} s")
        continue
    log = result.stdout + result.stderr
    (out / f"{name}.log").write_text(log)
    lines = log.splitlines()
    errors = [line for line in lines if "%Error" in line or "BENCH FAIL" in line or "Assertion failed" in line]
    found = {}
    for line in lines:
        match = summary.match(line.strip())
        if match:
            found[match.group(1)] = int(match.group(3))
    if result.returncode != 0:
        failed.append(f"{plusargs}: exit code {result.returncode}")
    if errors:
        failed.append(f"{plusargs}: {errors[0]}")
    if not any(line.strip() == "BENCH PASS" for line in lines):
        failed.append(f"{plusargs}: no BENCH PASS line")
    if set(found) != {"prior", "current"}:
        failed.append(f"{plusargs}: the checker printed no summary for {sorted({'prior', 'current'} - set(found))}")
    for strip, words in found.items():
        checked[strip] += words
    print(f"{plusargs:55s} prior words {found.get('prior', 0):>9}  current words {found.get('current', 0):>9}")

# Reads that were never checked would make the check empty
for strip, words in checked.items():
    if words == 0:
        failed.append(f"no {strip} strip word was checked in any run")

for line in failed:
    print(f"slot_check: FAIL: {line}")
if failed:
    sys.exit(1)
print(f"SLOT CHECK PASS: {len(design['bench']['plusargs'])} runs")
