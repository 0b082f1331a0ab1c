#!/usr/bin/env python3
"""List the cells that an ECO added, moved or resized, by comparing the components of two DEF files.

Filler, decap and tap cells are left out, since the ECO stage removes and inserts fill around its edits.
The output has one line for each changed cell, 'added', 'moved' or 'resized' and the instance name, and a
last line with the counts. It fails on a DEF that has no components.
"""
import argparse
import re
import sys

PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|diode)_")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ (?!PLACED|FIXED)[A-Z]+ \S+)* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.strip().startswith("-"):
                continue
            match = COMPONENT.match(line)
            if not match:
                sys.exit(f"eco_diff: unread component line in {path}: {line.strip()}")
            name, master, x, y, orient = match.groups()
            if PHYSICAL.match(master):
                continue
            cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
    if not cells:
        sys.exit(f"eco_diff: no components in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the revision before the ECO")
    parser.add_argument("--eco", required=True, help="DEF of the ECO revision")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    base = components(args.base)
    eco = components(args.eco)
    counts = {"added": 0, "moved": 0, "resized": 0, "removed": 0}
    with open(args.out, "w") as out:
        for name, (master, x, y, orient) in sorted(eco.items()):
            if name not in base:
                kind = "added"
            elif base[name][1:] != (x, y, orient):
                kind = "moved"
            elif base[name][0] != master:
                kind = "resized"
            else:
                continue
            counts[kind] += 1
            out.write(f"{kind} {name}\n")
        counts["removed"] = sum(1 for name in base if name not in eco)
        out.write("# " + ", ".join(f"{kind} {count}" for kind, count in counts.items()) + "\n")
    print("eco_diff: " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))


if __name__ == "__main__":
    main()
