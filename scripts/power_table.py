#!/usr/bin/env python3
"""Power tables of two sign-off power runs: by unit and cell class, the top-level cells by purpose, and by gated
register group."""
import argparse
import collections
import json
import re
import sys

from flat_netlist import FLOP_CELL, MACRO_CELL, REPEATER_CELL, Netlist, NetlistError

CLASSES = ("clock", "sequential", "combinational", "leakage")
CLOCK_PORTS = ("clk", "axil_clk")
CLASS_TOLERANCE = 0.005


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


# Classes as sign-off counts them: a cell whose output carries a clock is a clock cell, whatever its master or
# name. The slew repairs of the tree and route stages put signal buffers (wire*) on gate tap nets, which names and
# masters alone would miss.
def cell_class(name, cell, clocks):
    if MACRO_CELL.search(cell):
        return "macro"
    if FLOP_CELL.search(cell):
        return "sequential"
    if name in clocks:
        return "clock"
    return "combinational"


def unit_of(name, kind):
    if kind == "clock":
        return "clock tree"
    if "." in name:
        return name.split(".", 1)[0]
    return "top level"


def register_key(name):
    return re.sub(r"\$_\w+_$", "", name)


def register_group(name):
    return re.sub(r"\$.*", "", re.sub(r"\[.*", "", name))


def unit_table(rows, clocks):
    table = collections.defaultdict(lambda: dict.fromkeys(CLASSES + ("macro",), 0.0))
    for name, cell, internal, switching, leakage, total in rows:
        kind = cell_class(name, cell, clocks)
        entry = table[unit_of(name, kind)]
        entry[kind] += total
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
    gate_of_net = {}
    for name, (cell, pins) in netlist.cells.items():
        if "sdlclkp" in cell:
            gate_of_net[pins["GCLK"][0]] = name
    registers = collections.defaultdict(list)
    for name, (cell, pins) in netlist.cells.items():
        if FLOP_CELL.search(cell) and pins.get("CLK", [None])[0] in gate_of_net:
            registers[gate_of_net[pins["CLK"][0]]].append(name)
    return registers


# TOP-LEVEL CELLS
# Each top-level cell falls under exactly one rule, by the name that the flow step gave it and, for tie cells, by
# master. The repair steps' plain repeaters are split further by the units at the ends of their buffer chains.
REPAIR_REPEATER = "repeaters"
OFF_NETLIST = "tap and filler cells"
OFF_NETLIST_NAME = r"(TAP_TAPCELL_ROW|FILLER)_[\d_]+"
PURPOSES = (
    (REPAIR_REPEATER, r"(rebuffer|load_slew|max_cap)\d+", r"."),
    ("hold buffers", r"hold\d+", r"."),
    ("input port buffers", r"input\d+|\w+_port_buffer\d*", r"."),
    ("output port buffers", r"output\d+|scan_out_buffer_\d+", r"."),
    ("bank input buffers", r"macro_input_buffer\d*", r"."),
    ("700 um wire cuts after the tree's repair", r"max_length\d+", r"."),
    ("long-wire repeaters of the route stage", r"wire\d+", r"."),
    ("crossing repeaters of the ECO stage", r"crossing_repeater_\d+", r"."),
    ("antenna buffers and loads", r"ant(buf|load)\d+", r"."),
    ("antenna diodes", r"ANTENNA_\d+", r"__diode_"),
    ("tie cells", r".*", r"__conb_"),
    ("logic remapped by timing repair", r"remap\d+", r"."),
    ("top-level logic from synthesis", r"_\d+_", r"^(?!.*__conb_)"),
    ("spare cells", r"spare_\d+_\d+", r"^(?!.*__conb_)"),
    (OFF_NETLIST, OFF_NETLIST_NAME, r"."),
)
# Repeater rows under this power in both layouts are pooled
ROW_LIMIT = 0.1


def purpose_of(name, cell):
    found = [label for label, name_rule, cell_rule in PURPOSES
             if re.fullmatch(name_rule, name) and re.search(cell_rule, cell)]
    if len(found) != 1:
        fail(f"top-level cell {name} ({cell}) falls under {len(found)} naming rules: {', '.join(found) or 'none'}")
    return found[0]


class ChainEnds:
    def __init__(self, netlist, clocks):
        self.netlist = netlist
        self.clocks = clocks
        self.homes = {}

    def through(self, name):
        cell = self.netlist.cells[name][0]
        return ("." not in name and name not in self.clocks and REPEATER_CELL.search(cell) is not None
                and len(self.netlist.inputs(name)) == 1 and len(self.netlist.outputs(name)) == 1)

    def unit_at(self, end):
        kind, name = end
        if kind == "port":
            return "ports"
        if kind == "open" or not self.netlist.outputs(name):
            return None
        if "." in name:
            return name.split(".", 1)[0]
        if name.startswith("clock_gate_copy_"):
            return "clock gates"
        if name.startswith("spare_"):
            return "spare cells"
        return self.home(name)

    # Top-level logic belongs to the unit whose nets it touches, or else to the one unit that it drives or that
    # drives it
    def home(self, name):
        if name not in self.homes:
            netlist = self.netlist
            touched = [net for nets in netlist.cells[name][1].values() for net in nets]
            driven = [end for net in netlist.outputs(name) for kind, end in netlist.sinks(net, self.through)
                      if kind == "cell"]
            driving = [end for kind, end in (netlist.source(net, self.through) for net in netlist.inputs(name))
                       if kind == "cell"]
            self.homes[name] = "top-level logic"
            for names in (touched, driven, driving):
                units = {item.split(".", 1)[0] for item in names if "." in item}
                if len(units) == 1:
                    self.homes[name] = units.pop()
                    break
        return self.homes[name]

    def row(self, name):
        netlist = self.netlist
        source = self.unit_at(netlist.source(netlist.inputs(name)[0], self.through))
        if source is None:
            raise NetlistError(f"{netlist.path}: the buffer chain through {name} has no driver")
        loads = collections.Counter(self.unit_at(end) for net in netlist.outputs(name)
                                    for end in netlist.sinks(net, self.through))
        loads.pop(None, None)
        others = collections.Counter({unit: count for unit, count in loads.items() if unit != source})
        if source == "ports" or "ports" in loads:
            return "repeaters on port nets"
        if not others:
            return f"repeaters inside {source}"
        if source == "u_word_rotator":
            return "the word rotator's fan-out"
        return f"repeaters from {source} to {others.most_common(1)[0][0]}"


def top_level_split(rows, netlist, clocks):
    try:
        ends = ChainEnds(netlist, clocks)
        split = collections.defaultdict(lambda: [0, 0.0])
        for name, cell, internal, switching, leakage, total in rows:
            kind = cell_class(name, cell, clocks)
            if unit_of(name, kind) != "top level" or kind != "combinational":
                continue
            purpose = purpose_of(name, cell)
            if (name in netlist.cells) == (purpose == OFF_NETLIST):
                fail(f"{name} ({purpose}) is {'missing from' if purpose != OFF_NETLIST else 'in'} the netlist")
            if purpose == REPAIR_REPEATER:
                purpose = ends.row(name)
            split[purpose][0] += 1
            split[purpose][1] += total
    except NetlistError as error:
        fail(str(error))
    return split


def pool_rows(splits):
    pooled = [collections.defaultdict(lambda: [0, 0.0]) for _ in splits]
    for label in set().union(*splits):
        small = all(split.get(label, [0, 0.0])[1] < ROW_LIMIT for split in splits)
        target = label
        if small and label.startswith("repeaters inside "):
            target = "repeaters inside other units"
        elif small and label.startswith("repeaters from "):
            target = "repeaters between other units"
        for split, pool in zip(splits, pooled):
            if label in split:
                pool[target][0] += split[label][0]
                pool[target][1] += split[label][1]
    return pooled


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
    try:
        netlists = [Netlist(args.before_netlist), Netlist(args.netlist)]
        clocks = [netlist.clock_cells(CLOCK_PORTS) for netlist in netlists]
    except NetlistError as error:
        fail(str(error))
    for rows, netlist in zip((before, after), netlists):
        placed = {name for name, cell, *_ in rows if not re.fullmatch(OFF_NETLIST_NAME, name)}
        if placed != set(netlist.cells):
            fail(f"{netlist.path} and the instance list differ in {len(placed ^ set(netlist.cells))} cells, "
                 f"such as {sorted(placed ^ set(netlist.cells))[0]}")
    lines = []

    # UNITS AND CLASSES
    tables = [unit_table(before, clocks[0]), unit_table(after, clocks[1])]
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
    cells_power = [sum(sums[index][kind] for kind in CLASSES[:3]) for index in range(2)]
    signoff_cells = [report["power_mw"] - report["macro_power_mw"] for report in reports]
    lines.append(f"{'standard cells':22s} {cells_power[0]:10.3f} {cells_power[1]:10.3f} "
                 f"{signoff_cells[0]:16.3f} {signoff_cells[1]:16.3f}")
    lines.append("")
    lines.append("Each class holds its cells' leakage, as sign-off's classes do. The leakage row adds the macros' and")
    lines.append("is no part of the standard cells.")
    lines.append("")
    for index, name in enumerate((before_name, after_name)):
        for kind in CLASSES[:3]:
            difference = sums[index][kind] - reports[index][figure_names[kind]]
            if abs(difference) > CLASS_TOLERANCE:
                fail(f"{name}: {kind} power {sums[index][kind]:.3f} mW against sign-off's "
                     f"{reports[index][figure_names[kind]]:.3f} mW ({difference:+.3f})")
        if abs(cells_power[index] - signoff_cells[index]) > CLASS_TOLERANCE:
            fail(f"{name}: standard cells {cells_power[index]:.3f} mW against sign-off's {signoff_cells[index]:.3f} mW")

    # TOP-LEVEL SPLIT
    layouts = ((before_name, before, clocks[0]), (after_name, after, clocks[1]))
    splits = pool_rows([top_level_split(rows, netlist, clock_set)
                        for (name, rows, clock_set), netlist in zip(layouts, netlists)])
    for index, (name, rows, clock_set) in enumerate(layouts):
        counted_cells = sum(count for count, power in splits[index].values())
        counted_power = sum(power for count, power in splits[index].values())
        row_cells = sum(1 for cell_name, cell, *_ in rows
                        if cell_class(cell_name, cell, clock_set) == "combinational" and "." not in cell_name)
        row_power = tables[index]["top level"]["combinational"]
        if counted_cells != row_cells or abs(counted_power - row_power) > 1e-6:
            fail(f"{name}: the purposes hold {counted_cells} cells and {counted_power:.6f} mW, the top-level row "
                 f"{row_cells} cells and {row_power:.6f} mW")
    lines.append("Top-level combinational cells by purpose (count, mW)")
    lines.append("")
    lines.append(f"{'purpose':52s} {before_name:>7s} {before_name:>8s} {after_name:>7s} {after_name:>8s}")
    pooled = ("repeaters inside other units", "repeaters between other units")
    named = {label for label, *_ in PURPOSES}
    labels = sorted(set(splits[0]) | set(splits[1]),
                    key=lambda label: (label in named, label in pooled,
                                       -max(split.get(label, [0, 0.0])[1] for split in splits)))
    for label in labels:
        (count_before, power_before), (count_after, power_after) = (split.get(label, [0, 0.0]) for split in splits)
        lines.append(f"{label:52s} {count_before:7d} {power_before:8.3f} {count_after:7d} {power_after:8.3f}")
    lines.append(f"{'top level':52s} {sum(v[0] for v in splits[0].values()):7d} "
                 f"{tables[0]['top level']['combinational']:8.3f} {sum(v[0] for v in splits[1].values()):7d} "
                 f"{tables[1]['top level']['combinational']:8.3f}")
    lines.append("")
    for name, rows, clock_set in layouts:
        flops = [(cell_name, total) for cell_name, cell, *_, total in rows
                 if FLOP_CELL.search(cell) and "." not in cell_name]
        spares = sum(1 for cell_name, total in flops if cell_name.startswith("spare_"))
        lines.append(f"The {name} top-level row's sequential column holds {len(flops)} flops ({spares} spares), "
                     f"{sum(total for cell_name, total in flops):.3f} mW.")
    lines.append("")

    # TREE CELLS
    lines.append("Clock cells by kind (count, mW)")
    lines.append("")
    for label, rows, clock_set in ((before_name, before, clocks[0]), (after_name, after, clocks[1])):
        kinds = collections.defaultdict(lambda: [0, 0.0])
        for name, cell, internal, switching, leakage, total in rows:
            if cell_class(name, cell, clock_set) != "clock":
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
    gates = read_gates(netlists[1])
    flop_before = {register_key(name): total for name, cell, *_, total in before if FLOP_CELL.search(cell)}
    flop_after = {register_key(name): total for name, cell, *_, total in after if FLOP_CELL.search(cell)}
    gated_before = {register_key(register) for registers in read_gates(netlists[0]).values()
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
