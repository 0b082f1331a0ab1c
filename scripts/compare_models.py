#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INTERFACES = ["prior", "current", "blend", "axil", "scan", "resets"]
CHECKS = ["input_setup", "input_hold", "clock_to_output_max", "clock_to_output_min"]
# The model constraints time the reset release against the clock at its registers, uncertainty included, where the
# mode constraints bound it with the latency ignored. The two differ there by design.
UNEQUAL_BUDGETS = {"resets"}
CHECK_LABELS = {
    "input_setup": "input setup slack",
    "input_hold": "input hold slack",
    "clock_to_output_max": "clock to output, late",
    "clock_to_output_min": "clock to output, early",
}


def fail(message):
    sys.exit(f"compare_models: {message}")


# WRAPPER
# A top with the block's own port names, so that the constraints name the same ports for the flat block and the model.
def write_wrapper(netlist, top, wrapper_top, out):
    text = Path(netlist).read_text()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"{netlist} has no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():text.find("endmodule", header.end())]
    declarations = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?(\w+)\s*;", body, re.M):
        declarations[match.group(3)] = (match.group(1), (match.group(2) or "").strip())
    missing = [name for name in names if name not in declarations]
    if missing:
        fail(f"no direction for ports {' '.join(missing)} of {top}")

    lines = [f"module {wrapper_top} (" + ",\n    ".join(names) + ");"]
    for name in names:
        direction, width = declarations[name]
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {top} u_block (\n    {connections});")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")


# REPORTS
# Each line of a session's report: interface, port, check and value in ns, or 'none' where the port has no path.
def read_report(path):
    if not Path(path).is_file():
        fail(f"report {path} is missing")
    figures = {}
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words == ["end"]:
            ended = True
            continue
        if len(words) != 4 or words[0] not in INTERFACES or words[2] not in CHECKS:
            fail(f"{path}:{number}: unparsed line '{line}'")
        try:
            value = None if words[3] == "none" else float(words[3])
        except ValueError:
            fail(f"{path}:{number}: unparsed value '{words[3]}'")
        figures[(words[0], words[2], words[1])] = value
    if not ended:
        fail(f"report {path} has no end line, so its session did not finish")
    for interface in INTERFACES:
        if not any(key[0] == interface for key in figures):
            fail(f"report {path} has no port of interface {interface}")
    return figures


# A slack is held to the fixed limit alone. It grows with the period and the budget, and 2% of a slack of
# 20 ns in the shift mode would let a model be 400 ps off.
SLACK_CHECKS = {"input_setup", "input_hold"}


def allowed(reference, check, limit_ps, limit_pct):
    if check in SLACK_CHECKS:
        return limit_ps / 1000.0
    return max(limit_ps / 1000.0, abs(reference) * limit_pct / 100.0)


# The figure of an interface is its worst port: least slack, longest or shortest delay.
def worst(values, check):
    present = [value for value in values if value is not None]
    if not present:
        return None
    return max(present) if check == "clock_to_output_max" else min(present)


def shown(value):
    return "-" if value is None else f"{value:.4f}"


# One table per mode and corner. Every port is compared, and a figure that only one side has counts as a miss.
def compare(args):
    misses = 0
    largest = {}
    for mode in args.modes:
        for corner in args.corners:
            misses += compare_corner(args, mode, corner, largest)

    print("\nLargest difference of a model from flat timing")
    for (mode, corner), (difference, where) in largest.items():
        print(f"  {mode} {corner}: {difference * 1000:+.1f} ps, {where}")
    checked = len(largest)
    if misses:
        print(f"handoff-check: {misses} misses in {checked} models")
        return 1
    print(f"handoff-check: {checked} models within limits")
    return 0


def compare_corner(args, mode, corner, largest):
    flat = read_report(Path(args.reports) / f"{mode}_flat_{corner}.rpt")
    model = read_report(Path(args.reports) / f"{mode}_model_{corner}.rpt")
    own = read_report(Path(args.reports) / f"{mode}_mode_{corner}.rpt")
    if set(flat) != set(model) or set(flat) != set(own):
        fail(f"{mode} {corner}: the flat, mode and model reports do not list the same ports")

    print(f"\n{mode} {corner}: model against flat timing, each slack within {args.limit_ps:g} ps and each delay "
          f"within {args.limit_ps:g} ps or {args.limit_pct:g}%, whichever is larger")
    print(f"{'interface':<9} {'check':<23} {'flat ns':>8} {'model ns':>8} {'diff ps':>8} {'limit ps':>8} "
          f"{'mode ns':>8} {'flat-mode':>9}  {'verdict':<8} port of largest difference")
    misses = 0
    compared = 0
    largest[(mode, corner)] = (0.0, "")
    for interface in INTERFACES:
        for check in CHECKS:
            ports = sorted(key[2] for key in flat if key[:2] == (interface, check))
            flat_values = [flat[(interface, check, port)] for port in ports]
            model_values = [model[(interface, check, port)] for port in ports]
            own_values = [own[(interface, check, port)] for port in ports]
            row = f"{interface:<9} {CHECK_LABELS[check]:<23} {shown(worst(flat_values, check)):>8} " \
                  f"{shown(worst(model_values, check)):>8}"
            if all(value is None for value in flat_values + model_values + own_values):
                print(f"{row} {'':>8} {'':>8} {'-':>8} {'':>9}  no path")
                continue

            row_misses = 0
            budget_misses = 0
            difference, limit, where = 0.0, 0.0, "-"
            own_difference = 0.0
            for port, flat_value, model_value, own_value in zip(ports, flat_values, model_values, own_values):
                if flat_value is None and model_value is None and own_value is None:
                    continue
                if flat_value is None or model_value is None or own_value is None:
                    row_misses += 1
                    print(f"  {port}: a path on one side only (flat {shown(flat_value)}, model {shown(model_value)}, "
                          f"mode {shown(own_value)})")
                    continue
                compared += 1
                port_limit = allowed(flat_value, check, args.limit_ps, args.limit_pct)
                if abs(model_value - flat_value) > port_limit:
                    row_misses += 1
                if abs(model_value - flat_value) >= abs(difference):
                    difference, limit, where = model_value - flat_value, port_limit, port
                if abs(flat_value - own_value) >= abs(own_difference):
                    own_difference = flat_value - own_value
                if interface not in UNEQUAL_BUDGETS and \
                        abs(flat_value - own_value) > allowed(own_value, check, args.limit_ps, args.limit_pct):
                    budget_misses += 1

            verdict = "ok"
            if row_misses:
                verdict = f"MISS, {row_misses} ports"
            if budget_misses:
                verdict += f", budgets differ at {budget_misses} ports"
            elif interface in UNEQUAL_BUDGETS and own_difference < 0:
                verdict += ", model constraints stricter"
            misses += row_misses + budget_misses
            if abs(difference) >= abs(largest[(mode, corner)][0]):
                largest[(mode, corner)] = (difference, f"{interface} {CHECK_LABELS[check]} ({where})")
            print(f"{row} {difference * 1000:>8.1f} {limit * 1000:>8.1f} {shown(worst(own_values, check)):>8} "
                  f"{own_difference * 1000:>9.1f}  {verdict:<8} {where}")

    # A model that times no port at all would pass every row above.
    if not compared:
        fail(f"{mode} {corner}: no port has a figure on both sides")
    print(f"{compared} port figures compared")
    return misses


# SPOILED MODELS
# A copy of a model with the arcs of one pin scaled or dropped, for showing that the comparison fails on it.
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail(f"unclosed group at offset {start}")


def spoil(args):
    text = Path(args.model).read_text()
    header = re.search(r'\bpin\("' + re.escape(args.pin) + r'"\)\s*\{', text)
    if not header:
        fail(f"{args.model} has no pin {args.pin}")
    end = group_end(text, header.start())
    body = text[header.start():end]
    if args.drop:
        arcs = [match.start() for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body)]
        for start in reversed(arcs):
            body = body[:start] + body[group_end(body, start):]
        changed = len(arcs)
    else:
        pattern = r"\b(" + "|".join(TABLES) + r")\s*\([^)]*\)\s*\{\s*values\s*\(([^)]*)\)"
        pieces = []
        last = 0
        changed = 0
        for match in re.finditer(pattern, body):
            values = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                            lambda number: f"{float(number.group(0)) * args.scale:.6g}", match.group(2))
            pieces.append(body[last:match.start(2)] + values)
            last = match.end(2)
            changed += 1
        body = "".join(pieces) + body[last:]
    if not changed:
        fail(f"pin {args.pin} of {args.model} has no arc to change")
    Path(args.out).write_text(text[:header.start()] + body + text[end:])
    print(f"compare_models: {'dropped' if args.drop else 'scaled'} {changed} "
          f"{'arcs' if args.drop else 'tables'} of {args.pin}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", default="bayadere")
    wrapper.add_argument("--wrapper-top", default="bayadere_wrapper")
    wrapper.add_argument("--out", required=True)
    table = commands.add_parser("compare")
    table.add_argument("--reports", required=True)
    table.add_argument("--modes", nargs="+", required=True)
    table.add_argument("--corners", nargs="+", required=True)
    table.add_argument("--limit-ps", type=float, default=25.0)
    table.add_argument("--limit-pct", type=float, default=2.0)
    spoiled = commands.add_parser("spoil")
    spoiled.add_argument("--model", required=True)
    spoiled.add_argument("--pin", required=True)
    spoiled.add_argument("--out", required=True)
    fault = spoiled.add_mutually_exclusive_group(required=True)
    fault.add_argument("--scale", type=float)
    fault.add_argument("--drop", action="store_true")
    args = parser.parse_args()

    if args.command == "spoil":
        return spoil(args)
    if args.command == "wrapper":
        write_wrapper(args.netlist, args.top, args.wrapper_top, args.out)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
