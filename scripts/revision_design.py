#!/usr/bin/env python3
"""Rewrite a copied design.json for a revision's source folder."""
import argparse
import json
import re

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--root", required=True, help="folder that holds the copied rtl/ and tb/")
parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS")
parser.add_argument("--sdc", action="append", default=[])
parser.add_argument("--plusarg", action="append", default=[])
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

# Paths
def moved(path):
    return re.sub(r"^(rtl|tb)/", args.root + r"/\1/", path)

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

# Clocks
periods = dict(item.split("=") for item in args.clock)
for clock in design["clocks"]:
    if clock["port"] in periods:
        clock["period_ns"] = float(periods.pop(clock["port"]))
        clock["target_ns"] = clock["period_ns"]
if periods:
    raise SystemExit(f"revision_design: no clock {', '.join(periods)} in {args.design}")

# Constraints and bench runs
if args.sdc:
    design["flow"]["sdc"] = args.sdc
design["bench"]["plusargs"] = [" ".join([run] + args.plusarg) for run in design["bench"]["plusargs"]]

with open(args.design, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
