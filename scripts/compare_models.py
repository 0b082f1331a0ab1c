#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INTERFACES = ["prior", "current", "blend", "axil", "scan", "resets"]
CHECKS = ["input_setup", "input_hold", "clock_to_output_max", "clock_to_output_min"]
# The model constraints time the reset release against the clock at the synchronizers, uncertainty included,
# where the functional constraints bound it with the latency ignored. The two differ there by design.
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


def allowed(reference, limit_ps, limit_pct):
    return max(limit_ps / 1000.0, abs(reference) * limit_pct / 100.0)


# The figure of an interface is its worst port: least slack, longest or shortest delay.
def worst(values, check):
    present = [value for value in values if value is not None]
    if not present:
        return None
    return max(present) if check == "clock_to_output_max" else min(present)


def shown(value):
    return "-" if value is None else f"{value:.4f}"


# One table per corner. Every port is compared, and a figure that only one side has counts as a miss.
def compare(args):
    misses = 0
    largest = {}
    for corner in args.corners:
        flat = read_report(Path(args.reports) / f"flat_{corner}.rpt")
        model = read_report(Path(args.reports) / f"model_{corner}.rpt")
        func = read_report(Path(args.reports) / f"func_{corner}.rpt")
        if set(flat) != set(model) or set(flat) != set(func):
            fail(f"{corner}: the flat, functional and model reports do not list the same ports")

        print(f"\n{corner}: model against flat timing, each port within {args.limit_ps:g} ps or {args.limit_pct:g}%, "
              "whichever is larger")
        print(f"{'interface':<9} {'check':<23} {'flat ns':>8} {'model ns':>8} {'diff ps':>8} {'limit ps':>8} "
              f"{'func ns':>8} {'flat-func':>9}  {'verdict':<8} port of largest difference")
        largest[corner] = (0.0, "")
        for interface in INTERFACES:
            for check in CHECKS:
                ports = sorted(key[2] for key in flat if key[:2] == (interface, check))
                flat_values = [flat[(interface, check, port)] for port in ports]
                model_values = [model[(interface, check, port)] for port in ports]
                func_values = [func[(interface, check, port)] for port in ports]
                row = f"{interface:<9} {CHECK_LABELS[check]:<23} {shown(worst(flat_values, check)):>8} " \
                      f"{shown(worst(model_values, check)):>8}"
                if all(value is None for value in flat_values + model_values + func_values):
                    print(f"{row} {'':>8} {'':>8} {'-':>8} {'':>9}  no path")
                    continue

                row_misses = 0
                budget_misses = 0
                difference, limit, where = 0.0, 0.0, "-"
                func_difference = 0.0
                for port, flat_value, model_value, func_value in zip(ports, flat_values, model_values, func_values):
                    if flat_value is None and model_value is None and func_value is None:
                        continue
                    if flat_value is None or model_value is None or func_value is None:
                        row_misses += 1
                        print(f"  {port}: a path on one side only (flat {shown(flat_value)}, model {shown(model_value)}, "
                              f"func {shown(func_value)})")
                        continue
                    port_limit = allowed(flat_value, args.limit_ps, args.limit_pct)
                    if abs(model_value - flat_value) > port_limit:
                        row_misses += 1
                    if abs(model_value - flat_value) >= abs(difference):
                        difference, limit, where = model_value - flat_value, port_limit, port
                    if abs(flat_value - func_value) >= abs(func_difference):
                        func_difference = flat_value - func_value
                    if interface not in UNEQUAL_BUDGETS and \
                            abs(flat_value - func_value) > allowed(func_value, args.limit_ps, args.limit_pct):
                        budget_misses += 1

                verdict = "ok"
                if row_misses:
                    verdict = f"MISS, {row_misses} ports"
                if budget_misses:
                    verdict += f", budgets differ at {budget_misses} ports"
                elif interface in UNEQUAL_BUDGETS and func_difference < 0:
                    verdict += ", model constraints stricter"
                misses += row_misses + budget_misses
                if abs(difference) >= abs(largest[corner][0]):
                    largest[corner] = (difference, f"{interface} {CHECK_LABELS[check]} ({where})")
                print(f"{row} {difference * 1000:>8.1f} {limit * 1000:>8.1f} {shown(worst(func_values, check)):>8} "
                      f"{func_difference * 1000:>9.1f}  {verdict:<8} {where}")

    print("\nLargest difference of a model from flat timing")
    for corner, (difference, where) in largest.items():
        print(f"  {corner}: {difference * 1000:+.1f} ps, {where}")
    checked = len(args.corners)
    if misses:
        print(f"handoff-check: {misses} misses in {checked} corners")
        return 1
    print(f"handoff-check: {checked} corners within limits")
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
    table.add_argument("--corners", nargs="+", required=True)
    table.add_argument("--limit-ps", type=float, default=25.0)
    table.add_argument("--limit-pct", type=float, default=2.0)
    args = parser.parse_args()

    if args.command == "wrapper":
        write_wrapper(args.netlist, args.top, args.wrapper_top, args.out)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
