#!/usr/bin/env python3
"""Power tables of two sign-off power runs: by unit and cell class, and by gated register group."""
import argparse
import collections
import json
import re
import sys

CLOCK_CELL = re.compile(r"__(clkbuf|clkinv|clkdlybuf|sdlclkp|dlclkp)_")
FLOP_CELL = re.compile(r"__(sdf|df|edf|sedf)")
MACRO_CELL = re.compile(r"sky130_sram_")
CLOCK_NAME = re.compile(r"^(clock_|clkbuf_)")
CLASSES = ("clock", "sequential", "combinational", "leakage")


def fail(message):
    print(f"power_table: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = []
    with open(path) as handle:
        head = handle.readline().rstrip("\n").split("\t")
        if head != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected head line {head}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, expected 6")
            name, cell = fields[:2]
            try:
                internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unreadable figures")
            rows.append((name, cell, internal, switching, leakage, total))
    if not rows:
        fail(f"{path}: no instances")
    return rows


# A clock cell is one of the tree's buffers, inverters and gates, by master, or a cell named by the tree stage.
# Register-driving rebuffers of the data paths that happen to use clock masters count as combinational.
def cell_class(name, cell):
    if MACRO_CELL.search(cell):
        return "macro"
    if FLOP_CELL.search(cell):
        return "sequential"
    if CLOCK_CELL.search(cell) and (CLOCK_NAME.match(name) or "sdlclkp" in cell or "dlclkp" in cell):
        return "clock"
    return "combinational"


def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    if CLOCK_NAME.match(name):
        return "clock tree"
    return "top level"


def register_key(name):
    return re.sub(r"\$_\w+_$", "", name)


def register_group(name):
    return re.sub(r"\$.*", "", re.sub(r"\[.*", "", name))


def unit_table(rows):
    table = collections.defaultdict(lambda: dict.fromkeys(CLASSES + ("macro",), 0.0))
    for name, cell, internal, switching, leakage, total in rows:
        kind = cell_class(name, cell)
        entry = table[unit_of(name)]
        entry[kind] += total - leakage
        entry["leakage"] += leakage
    return table


def read_activity(path):
    duty = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                duty[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not duty:
        fail(f"{path}: no activity lines")
    return duty


def read_gates(netlist):
    """Each gate instance with the registers on its GCLK net, from a flat netlist."""
    text = open(netlist).read()
    cells = re.findall(r"\n\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S)
    if not cells:
        fail(f"{netlist}: no cells read")
    gate_of_net = {}
    for cell, name, pins in cells:
        if "sdlclkp" in cell:
            connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins))
            gate_of_net[connections["GCLK"].strip()] = name.lstrip("\\")
    registers = collections.defaultdict(list)
    for cell, name, pins in cells:
        if FLOP_CELL.search(cell):
            connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins))
            net = connections.get("CLK", "").strip()
            if net in gate_of_net:
                registers[gate_of_net[net]].append(name.lstrip("\\"))
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="instances.tsv of the reference revision")
    parser.add_argument("--after", required=True, help="instances.tsv of the gated revision")
    parser.add_argument("--before-report", required=True)
    parser.add_argument("--after-report", required=True)
    parser.add_argument("--activity", required=True, help="the gated revision's activity.tcl")
    parser.add_argument("--netlist", required=True, help="the gated revision's final netlist")
    parser.add_argument("--before-netlist", required=True, help="the reference revision's final netlist")
    parser.add_argument("--names", default="metal,lp")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    before_name, after_name = args.names.split(",")

    before = read_instances(args.before)
    after = read_instances(args.after)
    reports = [json.load(open(path))["figures"] for path in (args.before_report, args.after_report)]
    lines = []

    # UNITS AND CLASSES
    tables = [unit_table(before), unit_table(after)]
    units = sorted(set(tables[0]) | set(tables[1]),
                   key=lambda unit: -sum(v for k, v in tables[0].get(unit, {}).items() if k != "macro"))
    lines.append("Power by unit and class (mW)")
    lines.append("")
    head = f"{'unit':22s}" + "".join(f" {kind[:5] + ' ' + tag:>12s}" for kind in CLASSES[:3] for tag in (before_name, after_name))
    lines.append(head)
    sums = [dict.fromkeys(CLASSES + ("macro",), 0.0) for _ in tables]
    for unit in units:
        row = f"{unit:22s}"
        for kind in CLASSES[:3]:
            for index, table in enumerate(tables):
                value = table.get(unit, {}).get(kind, 0.0)
                row += f" {value:12.3f}"
        for index, table in enumerate(tables):
            for kind in CLASSES + ("macro",):
                sums[index][kind] += table.get(unit, {}).get(kind, 0.0)
        lines.append(row)
    lines.append("")
    lines.append(f"{'class':22s} {before_name:>10s} {after_name:>10s} {'sign-off ' + before_name:>16s} {'sign-off ' + after_name:>16s}")
    figure_names = {"clock": "clock_power_mw", "sequential": "sequential_power_mw",
                    "combinational": "combinational_power_mw", "leakage": "leakage_power_mw"}
    for kind in CLASSES:
        lines.append(f"{kind:22s} {sums[0][kind]:10.3f} {sums[1][kind]:10.3f} "
                     f"{reports[0][figure_names[kind]]:16.3f} {reports[1][figure_names[kind]]:16.3f}")
    for index in range(2):
        own = sum(sums[index][kind] for kind in CLASSES)
        signoff = reports[index]["power_mw"] - reports[index]["macro_power_mw"]
        if abs(own - signoff) > 0.05 * signoff:
            fail(f"the instances' standard-cell power {own:.3f} mW differs from sign-off's {signoff:.3f} mW by over 5%")
    lines.append(f"{'standard cells':22s} {sum(sums[0][k] for k in CLASSES):10.3f} {sum(sums[1][k] for k in CLASSES):10.3f} "
                 f"{reports[0]['power_mw'] - reports[0]['macro_power_mw']:16.3f} "
                 f"{reports[1]['power_mw'] - reports[1]['macro_power_mw']:16.3f}")
    lines.append("")

    # TREE CELLS
    lines.append("Clock cells by kind (count, mW)")
    lines.append("")
    for label, rows in ((before_name, before), (after_name, after)):
        kinds = collections.defaultdict(lambda: [0, 0.0])
        for name, cell, internal, switching, leakage, total in rows:
            if cell_class(name, cell) != "clock":
                continue
            kind = re.sub(r"[_\d]+$", "", re.sub(r"\d+", "#", name)) + " " + cell.split("__")[1]
            kinds[kind][0] += 1
            kinds[kind][1] += total
        for kind, (count, power) in sorted(kinds.items(), key=lambda item: -item[1][1]):
            if power >= 0.05:
                lines.append(f"{label:6s} {kind:52s} {count:6d} {power:8.3f}")
        lines.append(f"{label:6s} {'all clock cells':52s} {sum(v[0] for v in kinds.values()):6d} "
                     f"{sum(v[1] for v in kinds.values()):8.3f}")
    lines.append("")

    # GATED GROUPS
    activity = read_activity(args.activity)
    gates = read_gates(args.netlist)
    flop_before = {register_key(name): total for name, cell, *_, total in before if FLOP_CELL.search(cell)}
    flop_after = {register_key(name): total for name, cell, *_, total in after if FLOP_CELL.search(cell)}
    gated_before = {register_key(register) for registers in read_gates(args.before_netlist).values()
                    for register in registers}
    gate_power = {name: total for name, cell, *_, total in after if "sdlclkp" in cell}
    groups = collections.defaultdict(lambda: {"flops": 0, "gates": set(), "on": [], "before": 0.0, "after": 0.0,
                                              "gate_mw": 0.0})
    clock_rate = activity["clk"][0] / 2
    unit_gated = collections.Counter()
    for gate, registers in gates.items():
        if any(register_key(register) in gated_before for register in registers):
            unit_gated[gate] = len(registers)
            continue
        if f"{gate}.GCLK" not in activity:
            fail(f"no activity of {gate}.GCLK")
        enabled = activity[f"{gate}.GCLK"][0] / 2 / clock_rate
        for register in registers:
            group = groups[register_group(register)]
            group["flops"] += 1
            group["gates"].add(gate)
            group["on"].append(enabled)
            key = register_key(register)
            if key not in flop_before or key not in flop_after:
                fail(f"register {register} is missing from a power table")
            group["before"] += flop_before[key]
            group["after"] += flop_after[key]
        share = gate_power.get(gate, 0.0) / max(1, len(registers))
        for register in registers:
            groups[register_group(register)]["gate_mw"] += share
    lines.append("Gated register groups: flops, gate copies, enabled cycles, flop power, the gates' own power and the saving (mW)")
    lines.append("")
    lines.append(f"{'group':36s} {'flops':>6s} {'copies':>6s} {'enabled':>8s} {before_name:>8s} {after_name:>8s} "
                 f"{'gates':>7s} {'saved':>7s}")
    total = collections.Counter()
    for name, group in sorted(groups.items(), key=lambda item: -(item[1]["before"] - item[1]["after"])):
        on = sum(group["on"]) / len(group["on"])
        saved = group["before"] - group["after"] - group["gate_mw"]
        lines.append(f"{name:36s} {group['flops']:6d} {len(group['gates']):6d} {100 * on:7.1f}% {group['before']:8.3f} "
                     f"{group['after']:8.3f} {group['gate_mw']:7.3f} {saved:7.3f}")
        total["flops"] += group["flops"]
        total["before"] += group["before"]
        total["after"] += group["after"]
        total["gate"] += group["gate_mw"]
    lines.append(f"{'all gated groups':36s} {total['flops']:6d} {len(gates) - len(unit_gated):6d} {'':8s} {total['before']:8.3f} "
                 f"{total['after']:8.3f} {total['gate']:7.3f} {total['before'] - total['after'] - total['gate']:7.3f}")
    if unit_gated:
        lines.append("")
        lines.append(f"Left out: {len(unit_gated)} gate copies whose {sum(unit_gated.values())} registers are gated "
                     f"in both revisions")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
