#!/usr/bin/env python3
import argparse
import bisect
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from eco_cone import MASK, Netlist, Simulation, random_word, read_liberty


def fail(message):
    sys.exit(f"metal_eco: {message}")


CELL_PREFIX = "sky130_fd_sc_hd__"

# REPEATER RULES
# Every net of the change is held below the 0.4 ns check on extracted wires, by an estimate from the slow
# library at TARGET_TRANSITION. The wire capacitance per um is the median of the ECO revision's extracted two-pin
# nets over 150 um long, per um of their Manhattan length, at the max corner. A repeater hop is at most HOP_UM,
# and a new branch on an existing net is kept short, since that net's driver was sized for its own load. Where
# no island lies between the ends, a repeater or gate may drive a longer hop up to LONG_HOP_TRANSITION, under the
# 0.5 ns limit; the report lists each such hop.
TARGET_TRANSITION = 0.40
LONG_HOP_TRANSITION = 0.48
INPUT_TRANSITION = 0.2
WIRE_CAP = 0.0002
HOP_UM = 200.0
TAP_BRANCH_UM = 100.0
ISLAND_UM = 20.0
REPEATER = "buf_4"
FLOP = "sdfxtp_1"
PASSES = 6

# TAPPED REGISTERS
# Registers of the spare revision whose next-state logic gives the taps, without bit suffix
SHADOW = "u_axil_regs.shd_bypass"
WRITE_DATA_3 = "u_axil_regs.write_data[3]"
WRITE_DATA_4 = "u_axil_regs.write_data[4]"
COPY = "u_sequencer.bypass"
READ_DATA_3 = "u_axil_regs.s_axil_rdata[3]"
READ_DATA_4 = "u_axil_regs.s_axil_rdata[4]"
READ_READY = "u_axil_regs.s_axil_arready"
MEDIAN = [f"u_vector_median.med_vx[{bit}]" for bit in range(6)] + [f"u_vector_median.med_vy[{bit}]" for bit in range(7)]

# New registers by the logic port of their output: their name in the metal netlist, their clock and the logic
# port of their next state
NEW_REGISTERS = {
    "shd_motion_off_q": ("u_axil_regs.shd_motion_off", "axil_clk", "shd_next"),
    "motion_off_q": ("u_sequencer.motion_off", "clk", "copy_next"),
}

# An AND with one inverted input has several forms among the island cells, since an island holds a single
# and2b. The mux2 form keeps A1 on the island's tie, which is low. The and2 form reads an inverted copy of the
# control from an inverter of its own island, which the island's two and2 gates share.
AND_NOT_FORMS = {
    "and2b_2": {"control": "A_N", "data": "B", "out": "X"},
    "nor2b_2": {"control": "A", "data": "B_N", "out": "Y"},
    "mux2_2": {"control": "S", "data": "A0", "out": "X"},
    "and2_2": {"inverted": "B", "data": "A", "out": "X"},
}
INVERTER = "inv_2"
# The cells that synthesis gives an AND with one inverted input. A mux2 or and2 of the logic keeps its own function.
AND_NOT_CELLS = ("and2b_2", "nor2b_2")

# A plain AND has three forms among the island cells: the and2, the mux2 with A0 on the tie and the a22o with
# its second pair on the tie
PLAIN_AND = "and2_2"
AND_FORMS = {
    "and2_2": {"a": "A", "b": "B", "out": "X"},
    "mux2_2": {"a": "S", "b": "A1", "out": "X"},
    "a22o_2": {"a": "A1", "b": "A2", "out": "X"},
}


def family(cell):
    return re.sub(r"_\d+$", "", cell.removeprefix(CELL_PREFIX))


def short(cell):
    return cell.removeprefix(CELL_PREFIX)


def base_name(name):
    return name.split("$")[0]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def half_perimeter(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# Rectilinear spanning tree, the wire estimate of a net
def tree_length(points):
    if len(points) < 2:
        return 0.0
    rest = list(points[1:])
    best = {index: distance(points[0], point) for index, point in enumerate(rest)}
    total = 0.0
    while best:
        index = min(best, key=best.get)
        total += best.pop(index)
        for other in best:
            best[other] = min(best[other], distance(rest[index], rest[other]))
    return total


# LIBERTY TABLES
# Input capacitance of every pin, and for each output the transition against load over all its arcs
def read_drive(text, cells):
    drive = {}
    for cell in cells:
        start = text.find(f'cell ("{cell}")')
        if start < 0:
            drive[cell] = {"capacitance": {}, "tables": {}, "largest": {}, "long": {}}
            continue
        end = text.find("\n    cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]
        capacitance = {pin: float(value) for pin, value in
                       re.findall(r'pin \("(\w+)"\) \{[^{}]*?capacitance : ([0-9.]+)', body)}
        tables = {}
        for pin_match in re.finditer(r'pin \("(\w+)"\) \{', body):
            pin = pin_match.group(1)
            pin_end = body.find('\n        pin ("', pin_match.end())
            pin_body = body[pin_match.end():pin_end if pin_end > 0 else len(body)]
            if not re.search(r'direction : "output"', pin_body):
                continue
            for table in re.finditer(r'(?:rise|fall)_transition \("[^"]*"\) \{\s*index_1\("([^"]*)"\);\s*'
                                     r'index_2\("([^"]*)"\);\s*values\(([^;]*)\);', pin_body):
                slews = [float(value) for value in table.group(1).split(",")]
                loads = [float(value) for value in table.group(2).split(",")]
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', table.group(3))]
                column = [interpolate(slews, [row[index] for row in rows], INPUT_TRANSITION)
                          for index in range(len(loads))]
                tables.setdefault(pin, []).append((loads, column))
        drive[cell] = {"capacitance": capacitance, "tables": tables,
                       "largest": {pin: min(load_at(loads, column, TARGET_TRANSITION) for loads, column in arcs)
                                   for pin, arcs in tables.items()},
                       "long": {pin: min(load_at(loads, column, LONG_HOP_TRANSITION) for loads, column in arcs)
                                for pin, arcs in tables.items()}}
    return drive


def transition(drive, pin, load):
    return max(interpolate(loads, column, load) for loads, column in drive["tables"][pin])


def interpolate(xs, ys, x):
    index = max(1, min(len(xs) - 1, bisect.bisect_left(xs, x)))
    return ys[index - 1] + (ys[index] - ys[index - 1]) * (x - xs[index - 1]) / (xs[index] - xs[index - 1])


def load_at(loads, transitions, target):
    for index in range(1, len(loads)):
        if transitions[index] >= target:
            share = (target - transitions[index - 1]) / (transitions[index] - transitions[index - 1])
            return max(0.0, loads[index - 1] + share * (loads[index] - loads[index - 1]))
    return loads[-1]


# PLACES
def read_sizes(path):
    sizes = {}
    macro = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            macro = found.group(1)
            continue
        found = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
        if found and macro:
            sizes[macro] = (float(found.group(1)), float(found.group(2)))
    if not sizes:
        fail(f"no cell sizes in {path}")
    return sizes


# Cell centres in um from a DEF, with master and placement status
def read_places(path, sizes):
    places = {}
    units = None
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            if not found or not place:
                fail(f"unread component in {path}: {statement.strip()}")
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            master = found.group(2)
            width, height = sizes.get(master, (0.0, 0.0))
            places[name] = {"master": master, "status": place.group(1),
                            "x": int(place.group(2)) / units + width / 2, "y": int(place.group(3)) / units + height / 2}
            statement = ""
    if not places or units is None:
        fail(f"no components in {path}")
    return places


def read_islands(path):
    islands = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6 or words[0] != "island":
            fail(f"unread line in {path}: {line}")
        islands[words[1]] = {"x": float(words[2]), "y": float(words[3]), "spacing": float(words[4]), "clock": words[5]}
    if not islands:
        fail(f"no islands in {path}")
    return islands


# CONNECTIVITY
class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.drivers = {}
        self.loads = defaultdict(list)
        # Tap and fill cells have no pins and no timing model
        for name in [name for name, (cell, pins) in netlist.instances.items() if not pins and cell not in library]:
            del netlist.instances[name]
        for name, (cell, pins) in netlist.instances.items():
            if cell not in library:
                fail(f"cell {cell} of {name} is in no library")
            for pin, connection in pins.items():
                if connection[0] != "net":
                    continue
                if pin in library[cell]["outputs"]:
                    self.drivers[connection[1]] = (name, pin)
                else:
                    self.loads[connection[1]].append((name, pin))
        self.sim = None

    def cell(self, name):
        return self.netlist.instances[name][0]

    def net(self, name, pin):
        connection = self.netlist.instances[name][1].get(pin)
        if connection is None or connection[0] != "net":
            fail(f"pin {pin} of {name} is not on a net")
        return connection[1]

    def register(self, base):
        found = [name for name, (cell, pins) in self.netlist.instances.items()
                 if self.library[cell]["state"] and base_name(name) == base]
        if len(found) != 1:
            fail(f"{len(found)} registers named {base} in the netlist, one expected")
        return found[0]

    # A buffer gives parity 0 and an inverter 1, any other cell None
    def repeater_parity(self, name):
        cell = self.library[self.cell(name)]
        if cell["state"] or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
            return None
        pin = next(iter(cell["inputs"]))
        function = cell["functions"].get(next(iter(cell["outputs"])), "").replace(" ", "")
        function = function.removeprefix("(").removesuffix(")")
        if function == pin:
            return 0
        if function == f"!{pin}":
            return 1
        return None

    def output_net(self, name):
        cell = self.library[self.cell(name)]
        for pin in cell["outputs"]:
            connection = self.netlist.instances[name][1].get(pin)
            if connection and connection[0] == "net":
                return connection[1]
        return None

    # The net back through buffers and inverters, and the number of inversions on the way, mod 2
    def resolve(self, net):
        parity = 0
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            name, _ = self.drivers[net]
            flip = self.repeater_parity(name)
            if flip is None:
                break
            source = self.netlist.instances[name][1].get(next(iter(self.library[self.cell(name)]["inputs"])))
            if source is None or source[0] != "net":
                break
            parity ^= flip
            net = source[1]
        return net, parity

    # Every net that carries a root net through buffers and inverters, with its parity
    def equivalents(self, root):
        found = {root: 0}
        pending = [root]
        while pending:
            net = pending.pop()
            for name, _ in self.loads.get(net, []):
                flip = self.repeater_parity(name)
                out = self.output_net(name) if flip is not None else None
                if out is not None and out not in found:
                    found[out] = found[net] ^ flip
                    pending.append(out)
        return found

    # The gate behind a net, past buffers and inverter pairs
    def logic_gate(self, net, kind, what):
        root, parity = self.resolve(net)
        if root not in self.drivers:
            fail(f"{what}: net {net} has no driver")
        gate, pin = self.drivers[root]
        if family(self.cell(gate)) != kind or parity:
            fail(f"{what}: net {net} comes from {short(self.cell(gate))} {gate}"
                 f"{' through an odd number of inverters' if parity else ''}, where {kind} was expected")
        return gate

    def signal(self, name, pin):
        return self.resolve(self.net(name, pin))

    def cone(self, net):
        members = set()
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or current not in self.drivers:
                continue
            seen.add(current)
            name, _ = self.drivers[current]
            cell = self.library[self.cell(name)]
            if cell["state"]:
                continue
            members.add(name)
            for pin, connection in self.netlist.instances[name][1].items():
                if pin in cell["inputs"] and connection[0] == "net":
                    pending.append(connection[1])
        return members

    def value(self, net):
        if self.sim is None:
            self.sim = Simulation(self.netlist, self.library, {"scan_en": 0})
        return self.sim.evaluate(net)


def complement(first, second):
    return first[0] == second[0] and first[1] != second[1]


def expect(condition, message):
    if not condition:
        fail(message)


# TAPS
# Each tap is a net of the spare netlist and the signal it carries (root net and parity). The structure of each
# register's next-state logic is checked as it is walked, and the taps are then checked against the old next
# state by simulation under random patterns.
def find_taps(design):
    taps = {}
    notes = []

    # CTRL write: shd_bypass.D = a21oi(nand2(en, wd3), nand2(en_n, q), reset)
    shadow = design.register(SHADOW)
    shadow_q = design.net(shadow, "Q")
    data_3 = design.net(design.register(WRITE_DATA_3), "Q")
    data_4 = design.net(design.register(WRITE_DATA_4), "Q")
    gate = design.logic_gate(design.net(shadow, "D"), "a21oi", f"{SHADOW} next state")
    taps["regs_reset"] = design.net(gate, "B1")
    found = {}
    for pin in ("A1", "A2"):
        nand = design.logic_gate(design.net(gate, pin), "nand2", f"{SHADOW} next state, pin {pin}")
        inputs = {other: design.signal(nand, other) for other in ("A", "B")}
        for other, source in inputs.items():
            partner = "B" if other == "A" else "A"
            if source == (data_3, 0):
                found["en"] = design.net(nand, partner)
            if source == (shadow_q, 0):
                found["en_n"] = design.net(nand, partner)
    expect(set(found) == {"en", "en_n"}, f"{SHADOW} next state: the nand2 gates read "
           f"{sorted(found)} of en and en_n, not one each")
    expect(complement(design.resolve(found["en"]), design.resolve(found["en_n"])),
           f"{SHADOW} next state: {found['en']} and {found['en_n']} are not an inverter apart")
    taps.update(found)
    taps["write_data_4"] = data_4
    value = {name: design.value(net) for name, net in taps.items()}
    old = design.value(design.net(shadow, "D"))
    expect(old == ~value["regs_reset"] & MASK & ((value["en"] & design.value(data_3))
                                                  | (value["en_n"] & design.value(shadow_q))),
           f"{SHADOW} next state differs from reset, enable and data as tapped")
    notes.append(f"CTRL write: a21oi {gate}, enable {taps['en']}, inverted {taps['en_n']}, reset {taps['regs_reset']}")
    # The new bit's next state selects with the enable alone, since its complement comes from a weaker cell
    del taps["en_n"]

    # Configuration copy: bypass.D = a22o(q, hold, shd_bypass, load), the pairs in any order
    copy = design.register(COPY)
    copy_q = design.net(copy, "Q")
    gate = design.logic_gate(design.net(copy, "D"), "a22o", f"{COPY} next state")
    found = {}
    for pair in (("A1", "A2"), ("B1", "B2")):
        for pin, partner in (pair, pair[::-1]):
            source = design.signal(gate, pin)
            if source == (copy_q, 0):
                found.setdefault("hold", []).append(design.net(gate, partner))
            if source == (shadow_q, 0):
                found.setdefault("load", []).append(design.net(gate, partner))
    expect(sorted(found) == ["hold", "load"] and all(len(nets) == 1 for nets in found.values()),
           f"{COPY} next state: a22o {gate} does not pair its own output and shd_bypass with one term each")
    taps["hold"] = found["hold"][0]
    taps["load"] = found["load"][0]
    old = design.value(design.net(copy, "D"))
    expect(old == (design.value(taps["hold"]) & design.value(copy_q))
           | (design.value(taps["load"]) & design.value(shadow_q)),
           f"{COPY} next state differs from hold and load as tapped")
    notes.append(f"copy: a22o {gate}, hold {taps['hold']}, load {taps['load']}")

    # Read data: rdata[n].D = a32o(value, high_zero, ar_take, ar_take_n, q), the A pins in any order
    def read_gate(register):
        name = design.register(register)
        gate = design.logic_gate(design.net(name, "D"), "a32o", f"{register} next state")
        own = design.net(name, "Q")
        holds = [(pin, partner) for pin, partner in (("B1", "B2"), ("B2", "B1")) if design.signal(gate, pin) == (own, 0)]
        expect(len(holds) == 1, f"{register} next state: a32o {gate} does not hold its own output in one B pin")
        not_take = design.signal(gate, holds[0][1])
        takes = [pin for pin in ("A1", "A2", "A3") if complement(design.signal(gate, pin), not_take)]
        expect(len(takes) == 1, f"{register} next state: no single A pin of a32o {gate} is the complement of "
               f"pin {holds[0][1]}")
        return name, gate, takes[0]

    read_3, gate_3, take_3 = read_gate(READ_DATA_3)
    read_4, gate_4, take_4 = read_gate(READ_DATA_4)
    shared = {design.signal(gate_3, pin) for pin in ("A1", "A2", "A3") if pin != take_3}
    zero_pins = [pin for pin in ("A1", "A2", "A3") if pin != take_4 and design.signal(gate_4, pin) in shared]
    expect(len(zero_pins) == 1, f"{READ_DATA_4} next state: {len(zero_pins)} A pins of a32o {gate_4} are shared "
           f"with {READ_DATA_3}'s besides ar_take, one expected")
    value_pin = ({"A1", "A2", "A3"} - {take_4, zero_pins[0]}).pop()
    taps["ar_take"] = design.net(gate_4, take_4)
    taps["high_zero"] = design.net(gate_4, zero_pins[0])
    taps["rdata4_next_old"] = design.net(read_4, "D")

    # The read decode of CTRL is the partner of shd_bypass in an a22o of rdata[3]'s cone
    selects = []
    for name in sorted(design.cone(design.net(read_3, "D"))):
        if family(design.cell(name)) != "a22o":
            continue
        for pair in (("A1", "A2"), ("B1", "B2")):
            for pin, partner in (pair, pair[::-1]):
                if design.signal(name, pin) == (shadow_q, 0):
                    selects.append((name, design.net(name, partner)))
    expect(len(selects) == 1, f"{READ_DATA_3} next state: {len(selects)} a22o terms read shd_bypass, one expected")

    take = design.value(taps["ar_take"])
    zero = design.value(taps["high_zero"])
    select = design.value(selects[0][1])
    address = {bit: random_word(f"port:s_axil_araddr[{bit}]") for bit in range(2, 12)}
    ready = random_word(f"pin:{design.register(READ_READY)}/Q")
    expect(take == random_word("port:s_axil_arvalid") & ready, f"tap {taps['ar_take']} is not arvalid & arready")
    high = 0
    for bit in range(6, 12):
        high |= address[bit]
    expect(zero == ~high & MASK, f"tap {taps['high_zero']} is not the read index bits 9:4 at zero")
    index_1 = address[2] & ~(address[3] | address[4] | address[5]) & MASK
    expect(select & zero == index_1 & zero, f"net {selects[0][1]} is not the read decode of index 1")

    # That decode comes from weak cells, so the change decodes the low address bits again from the port buffers
    for bit in range(2, 6):
        taps[f"araddr_{bit}"] = f"s_axil_araddr[{bit}]"
        expect(design.value(taps[f"araddr_{bit}"]) == address[bit], f"port s_axil_araddr[{bit}] is not read as such")
    old = design.value(design.net(read_4, "D"))
    expect(old == (take & zero & design.value(design.net(gate_4, value_pin)))
           | (~take & MASK & design.value(design.net(read_4, "Q"))),
           f"{READ_DATA_4} next state differs from ar_take and high_zero as tapped")
    notes.append(f"read: a32o {gate_4}, ar_take {taps['ar_take']}, high_zero {taps['high_zero']}, "
                 f"address bits 5:2 from their ports")

    # Median registers: the old next state is the D net
    for bit, register in enumerate(MEDIAN):
        taps[f"med_next_old[{bit}]"] = design.net(design.register(register), "D")

    destinations = {"rdata4_next": [(read_4, "D")]}
    for bit, register in enumerate(MEDIAN):
        destinations[f"med_next[{bit}]"] = [(design.register(register), "D")]
    references = {"axil_clk": shadow, "clk": copy}
    return taps, destinations, references, notes


# SPARES
def find_spares(design, places, islands, trial):
    spares = {}
    for name, place in places.items():
        found = re.fullmatch(r"spare_(\d+)_(\d+)", name)
        if not found:
            continue
        island = found.group(1)
        if island not in islands:
            fail(f"{name} lies in island {island}, which the island list lacks")
        cell = short(place["master"])
        spares[name] = {"inst": name, "type": cell, "island": island, "x": place["x"], "y": place["y"],
                        "clock": islands[island]["clock"], "tie": f"spare_{island}_tie"}
        if place["status"] not in ("FIXED", "LOCKED"):
            fail(f"spare {name} is {place['status']}, not fixed")
        if trial:
            continue
        if name not in design.netlist.instances:
            fail(f"spare {name} of the DEF is not in the netlist")
        if design.cell(name) != place["master"]:
            fail(f"spare {name} is {design.cell(name)} in the netlist and {place['master']} in the DEF")
    if not spares:
        fail("no spare cells in the DEF")
    return spares


# A spare is free when every input is on its island's tie and no output is connected, a flop's D alone for flops
def free_spare(design, spare):
    cell, pins = design.netlist.instances[spare["inst"]]
    library = design.library[cell]
    if library["state"]:
        return pins.get("D") == ("net", spare["tie"])
    for pin in library["inputs"]:
        if pins.get(pin) != ("net", spare["tie"]):
            return False
    return not any(pin in pins for pin in library["outputs"])


# The clock of a spare flop, from its clock pin back through the tree to a port
def check_flop_clock(design, spare):
    root, parity = design.resolve(design.net(spare["inst"], "CLK"))
    if root != spare["clock"] or parity:
        fail(f"spare flop {spare['inst']} is clocked from {root}, island {spare['island']} gives {spare['clock']}")


# LOGIC
class Node:
    def __init__(self, name, cell, pins, kind="gate"):
        self.name = name
        self.cell = cell
        self.pins = dict(pins)          # pin: logic net
        self.original = dict(pins)
        self.kind = kind
        self.spare = None
        self.form = None
        self.role = ""
        self.clock = None

    def position(self):
        return (self.spare["x"], self.spare["y"])


def read_logic(path, library):
    logic = Netlist(path)
    if logic.assigns:
        fail(f"{path} holds assign statements, which no spare can carry")
    nodes = []
    for name, (cell, pins) in sorted(logic.instances.items()):
        if cell not in library or library[cell]["state"]:
            fail(f"{path}: {cell} of {name} is no logic cell")
        connections = {}
        for pin, connection in pins.items():
            if connection[0] != "net":
                fail(f"{path}: pin {pin} of {name} is tied to {connection[1]}")
            connections[pin] = connection[1]
        nodes.append(Node(name, short(cell), connections))
    return logic, nodes


class Change:
    def __init__(self, design, library, drive, places, taps, destinations):
        self.design = design
        self.library = library
        self.drive = drive
        self.places = places
        self.taps = taps
        self.destinations = destinations
        self.destination_taps = {port for port in taps if port.startswith("med_next_old") or port == "rdata4_next_old"}
        self.classes = {}

    # Load that a spare flop's output can still take beside the scan chain it drives, in pF
    def flop_headroom(self, spare, trial):
        drive = self.drive[CELL_PREFIX + FLOP]
        if trial:
            return drive["largest"]["Q"]
        net = self.design.net(spare["inst"], "Q")
        points = [(spare["x"], spare["y"])]
        load = 0.0
        for instance, pin in self.design.loads.get(net, []):
            points.append(self.place_of(instance))
            load += self.drive[self.design.cell(instance)]["capacitance"].get(pin, 0.0)
        return drive["largest"]["Q"] - load - tree_length(points) * WIRE_CAP

    # A tap whose driver is weak counts more in the mapping, so that its new branch stays short
    def tap_weight(self, port):
        net = self.taps[port]
        if net not in self.design.drivers:
            return 1.0
        name, pin = self.design.drivers[net]
        largest = self.drive[self.design.cell(name)]["largest"].get(pin)
        return max(1.0, 0.02 / largest) if largest else 1.0

    # The driver's transition on a tapped net with a new branch, or None where the driver has no table
    def tap_slew(self, net, branch_points, branch_caps):
        if net not in self.design.drivers:
            return None
        name, pin = self.design.drivers[net]
        drive = self.drive[self.design.cell(name)]
        if pin not in drive.get("tables", {}):
            return None
        leaving = {pin for pins in self.destinations.values() for pin in pins}
        points = [self.place_of(name)] + list(branch_points)
        load = sum(branch_caps)
        for instance, load_pin in self.design.loads.get(net, []):
            if (instance, load_pin) in leaving or instance not in self.places:
                continue
            points.append(self.place_of(instance))
            load += self.drive[self.design.cell(instance)]["capacitance"].get(load_pin, 0.0)
        return transition(drive, pin, load + tree_length(points) * WIRE_CAP)

    def outputs(self, node):
        return self.library[CELL_PREFIX + (node.spare["type"] if node.spare else node.cell)]["outputs"]

    def place_of(self, name):
        if name not in self.places:
            fail(f"instance {name} has no place in the DEF")
        place = self.places[name]
        return (place["x"], place["y"])

    # The cells on the nets of a tap's class that carry the tap's parity, with their places
    def tap_points(self, port):
        if port not in self.classes:
            net = self.taps[port]
            if port in self.destination_taps:
                nets = [net]
            else:
                root, parity = self.design.resolve(net)
                nets = [other for other, other_parity in self.design.equivalents(root).items() if other_parity == parity]
            points = []
            for other in sorted(nets):
                members = list(self.design.loads.get(other, []))
                if other in self.design.drivers:
                    members.append(self.design.drivers[other])
                points += [(self.place_of(name), other) for name, _ in members if name in self.places]
            if not points:
                fail(f"tap {port} ({net}) has no placed cell")
            self.classes[port] = points
        return self.classes[port]

    def anchor(self, port):
        net = self.taps[port]
        if net in self.design.drivers and self.design.drivers[net][0] in self.places:
            return self.place_of(self.design.drivers[net][0])
        return self.tap_points(port)[0][0]

    def attach(self, port, position):
        return min(self.tap_points(port), key=lambda item: (distance(item[0], position), item[1]))


# MAPPING
# Each cell goes to the free spare of its type, or of another form of its function, where the bounding boxes
# of its nets grow least. Passes repeat this with the places of the pass before.
def form_pins(node, form, island):
    if node.cell == PLAIN_AND and form in AND_FORMS:
        logical = {role: node.original[pin] for role, pin in AND_FORMS[node.cell].items()}
        return {pin: logical[role] for role, pin in AND_FORMS[form].items()}
    roles = AND_NOT_FORMS[node.cell]
    logical = {role: node.original[pin] for role, pin in roles.items()}
    return {pin: f"{logical['control']}$inverted{island}" if role == "inverted" else logical[role]
            for role, pin in AND_NOT_FORMS[form].items()}


def map_spares(change, nodes, free, trial):
    by_type = defaultdict(list)
    for name in sorted(free):
        by_type[free[name]["type"]].append(free[name])
    inverters = {}

    # A spare flop whose scan output is already loaded to its limit cannot take a repeater as well
    headroom = ISLAND_UM * WIRE_CAP + change.drive[CELL_PREFIX + REPEATER]["capacitance"]["A"]
    by_type[FLOP] = [spare for spare in by_type[FLOP] if change.flop_headroom(spare, trial) >= headroom]

    def active():
        return nodes + [inverters[key] for key in sorted(inverters)]

    def points(net, node, position, known):
        found = []
        if net in change.taps:
            found.append(change.attach(net, position)[0] if position else change.anchor(net))
        if net in change.destinations:
            found.append(centroid([change.place_of(instance) for instance, _ in change.destinations[net]]))
        for other in active():
            if other is not node and other in known and net in other.pins.values():
                found.append(known[other])
        return found

    def cost(node, position, pins, known):
        total = 0.0
        for net in set(pins.values()):
            others = points(net, node, position, known)
            if others:
                total += half_perimeter(others + [position]) * (change.tap_weight(net) if net in change.taps else 1.0)
        return total

    def candidates(node):
        if node.kind == "flop":
            return [(spare, None) for spare in by_type[FLOP] if spare["clock"] == node.clock]
        if node.cell in AND_NOT_CELLS:
            return [(spare, form) for form in AND_NOT_FORMS for spare in by_type[form]]
        if node.cell == PLAIN_AND:
            return [(spare, form) for form in AND_FORMS for spare in by_type[form]]
        return [(spare, None) for spare in by_type[node.cell]]

    # The and2 form reads the control through an inverter of its own island, which two and2 gates share
    def island_inverter(control, island, used):
        if (control, island) in inverters:
            return inverters[(control, island)].spare
        return next((spare for spare in by_type[INVERTER] if spare["island"] == island and spare["inst"] not in used),
                    None)

    def choose(node, used, known):
        best = None
        for spare, form in candidates(node):
            if spare["inst"] in used:
                continue
            position = (spare["x"], spare["y"])
            # Every form joins the same nets at its island, the and2 form through the island's inverter
            value = cost(node, position, node.original, known)
            if form == "and2_2" and node.cell in AND_NOT_CELLS:
                control = node.original[AND_NOT_FORMS[node.cell]["control"]]
                if island_inverter(control, spare["island"], used) is None:
                    continue
                if (control, spare["island"]) not in inverters:
                    value += ISLAND_UM
            key = (round(value, 3), form not in (None, node.cell), spare["inst"])
            if best is None or key < best[0]:
                best = (key, spare, form)
        if best is None:
            fail(f"no free spare for {node.cell} {node.name} ({node.role})")
        _, spare, form = best
        used.add(spare["inst"])
        node.spare = spare
        node.form = form
        node.pins = form_pins(node, form, spare["island"]) if form else dict(node.original)
        if form == "and2_2" and node.cell in AND_NOT_CELLS:
            control = node.original[AND_NOT_FORMS[node.cell]["control"]]
            key = (control, spare["island"])
            if key not in inverters:
                inverter = Node(f"{control}$inverter{spare['island']}", INVERTER,
                                {"A": control, "Y": f"{control}$inverted{spare['island']}"}, kind="inverter")
                inverter.spare = island_inverter(control, spare["island"], used)
                inverter.role = f"inverted {control.removesuffix('_q')} for the and2 forms"
                used.add(inverter.spare["inst"])
                inverters[key] = inverter
                known[inverter] = inverter.position()

    # The wire of a whole pass, each net's bounding box
    def total():
        nets = defaultdict(list)
        for node in active():
            for net in node.pins.values():
                nets[net].append(node.position())
        value = 0.0
        for net, places in nets.items():
            if net in change.taps:
                places = places + [change.attach(net, centroid(places))[0]]
            if net in change.destinations:
                places = places + [change.place_of(instance) for instance, _ in change.destinations[net]]
            value += half_perimeter(places)
        return value

    # Weak taps go first, so that their gates take the nearest spares
    def weakness(node):
        return max([change.tap_weight(net) for net in node.original.values() if net in change.taps] or [1.0])

    known = {}
    best = None
    for _ in range(PASSES):
        used = set()
        placed = {}
        inverters.clear()
        pending = list(nodes)
        while pending:
            seen = {**known, **placed}
            pending.sort(key=lambda node: (-sum(len(points(net, node, None, seen)) for net in node.original.values()),
                                           -weakness(node), node.name))
            node = pending.pop(0)
            choose(node, used, placed)
            placed[node] = node.position()
        known = placed
        value = total()
        if best is None or value < best[0] - 1e-6:
            best = (value, [(node, node.spare, node.form, dict(node.pins)) for node in nodes], dict(inverters))
    _, assignment, kept = best
    for node, spare, form, pins in assignment:
        node.spare, node.form, node.pins = spare, form, pins
    inverters.clear()
    inverters.update(kept)
    return active()


# REPEATERS
class Sink:
    def __init__(self, position, capacitance, reference):
        self.position = position
        self.capacitance = capacitance
        self.reference = reference      # ("node", node, pin) or ("existing", instance, pin)


class Driver:
    def __init__(self, label, position=None, cell=None, pin=None, tap=None, existing=()):
        self.label = label
        self.position = position
        self.cell = cell
        self.pin = pin
        self.tap = tap
        self.existing = list(existing)  # (place, capacitance) of pins that stay on the net
        self.node = None
        self.long_hop = False
        self.unreached = False

    def origin(self, change, target):
        return change.attach(self.tap, target)[0] if self.tap else self.position


class Repeaters:
    def __init__(self, change, drive, free, used, trial):
        self.change = change
        self.trial = trial
        self.drive = drive
        self.pool = [spare for name, spare in sorted(free.items())
                     if spare["type"] == REPEATER and name not in used]
        self.input_cap = drive[CELL_PREFIX + REPEATER]["capacitance"]["A"]

    def estimate(self, driver, sinks):
        if driver.tap:
            target = centroid([sink.position for sink in sinks])
            start = driver.origin(self.change, target)
            length = tree_length([start] + [sink.position for sink in sinks])
            return length, length * WIRE_CAP + sum(sink.capacitance for sink in sinks)
        points = [driver.position] + [sink.position for sink in sinks] + [place for place, _ in driver.existing]
        length = tree_length(points)
        load = length * WIRE_CAP + sum(sink.capacitance for sink in sinks) + sum(cap for _, cap in driver.existing)
        return length, load

    def fits(self, driver, sinks, limit="largest"):
        length, load = self.estimate(driver, sinks)
        if driver.tap:
            if length <= TAP_BRANCH_UM:
                return True
            # A strong driver, such as a port buffer, may take a longer branch within the transition target
            target = centroid([sink.position for sink in sinks])
            slew = self.change.tap_slew(self.change.attach(driver.tap, target)[1], [sink.position for sink in sinks],
                                        [sink.capacitance for sink in sinks])
            return slew is not None and slew <= TARGET_TRANSITION
        if limit == "long":
            return load <= self.drive[driver.cell]["long"][driver.pin]
        return length <= HOP_UM and load <= self.drive[driver.cell]["largest"][driver.pin]

    def repeater(self, spare):
        node = Node(f"repeater {spare['inst']}", REPEATER, {}, kind="repeater")
        node.spare = spare
        driver = Driver(f"{REPEATER} {spare['inst']}", (spare["x"], spare["y"]), CELL_PREFIX + REPEATER, "X")
        driver.node = node
        return driver, Sink((spare["x"], spare["y"]), self.input_cap, ("node", node, "A"))

    def nearest_spare(self, target):
        return min(self.pool, key=lambda spare: (distance((spare["x"], spare["y"]), target), spare["inst"]),
                   default=None)

    # One repeater at the free spare nearest to the sinks' centre can take them all
    def servable(self, sinks):
        spare = self.nearest_spare(centroid([sink.position for sink in sinks]))
        return spare is not None and self.fits(self.repeater(spare)[0], sinks)

    # Sinks in groups that one repeater each can take, closest groups joined first
    def groups_of(self, sinks):
        groups = [[sink] for sink in sinks]
        while len(groups) > 1:
            pairs = sorted((distance(centroid([sink.position for sink in first]),
                                     centroid([sink.position for sink in second])), index, other)
                           for index, first in enumerate(groups) for other, second in enumerate(groups) if index < other)
            for _, index, other in pairs:
                if self.servable(groups[index] + groups[other]):
                    groups[index] = groups[index] + groups.pop(other)
                    break
            else:
                break
        return groups

    # The chain of free repeaters to a group of sinks from any segment of the tree built so far, with the fewest
    # hops over the transition target, then the least wire beyond HOP_UM summed over the hops, then the fewest hops
    # and the shortest wire. Each segment keeps its sinks beside a new link. Counting the hops over HOP_UM instead
    # kept a 438 um hop whole past an island half way that would have cut it into two of about 245 um (run MC12,
    # 0.621 ns at sign-off).
    def chain(self, tree, group):
        sites = list(self.pool)
        drivers = [self.repeater(spare)[0] for spare in sites]
        heads = [Sink((spare["x"], spare["y"]), self.input_cap, None) for spare in sites]
        target = centroid([sink.position for sink in group])

        def hop(source, sinks):
            if source[0] == "tree":
                driver, kept = tree[source[1]]
                repeating = driver.node is not None
            else:
                driver, kept, repeating = drivers[source[1]], [], True
            if self.fits(driver, kept + sinks):
                return (0, 0)
            if not repeating or not self.fits(driver, kept + sinks, "long"):
                return None
            length, load = self.estimate(driver, kept + sinks)
            return (int(load > self.drive[driver.cell]["largest"][driver.pin]), round(max(0.0, length - HOP_UM), 3))

        def place(source):
            if source[0] == "tree":
                return tree[source[1]][0].origin(self.change, target)
            return heads[source[1]].position

        finish = ("finish", 0)
        best = {("tree", index): (0, 0, 0, 0.0) for index in range(len(tree))}
        previous = {}
        done = set()
        while True:
            open_nodes = [(cost, node) for node, cost in best.items() if node not in done]
            if not open_nodes:
                return None
            cost, node = min(open_nodes)
            if node == finish:
                break
            done.add(node)
            steps = [(("site", other), [heads[other]]) for other in range(len(sites)) if ("site", other) not in done]
            steps.append((finish, group))
            for other, sinks in steps:
                over = hop(node, sinks)
                if over is None:
                    continue
                reach = centroid([sink.position for sink in sinks])
                candidate = (cost[0] + over[0], cost[1] + over[1], cost[2] + 1,
                             round(cost[3] + distance(place(node), reach), 3))
                if other not in best or candidate < best[other]:
                    best[other] = candidate
                    previous[other] = node
        path = []
        node = previous[finish]
        while node[0] == "site":
            path.append(node[1])
            node = previous[node]
        path.reverse()
        source = node[1]
        links = []
        for index in path:
            self.pool.remove(sites[index])
            links.append(self.repeater(sites[index]))
        driver, kept = tree[source]
        first = [links[0][1]] if links else group
        driver.long_hop = driver.long_hop or not self.fits(driver, kept + first)
        kept += first
        segments = []
        for number, (following, head) in enumerate(links):
            sinks = [links[number + 1][1]] if number + 1 < len(links) else list(group)
            following.long_hop = not self.fits(following, sinks)
            segments.append((following, sinks))
        return segments

    # Segments of one net, each a driver and its sinks. The driver keeps its nearest sinks, and the others are
    # grouped so that one repeater can take each group. A single group gets a chain of repeaters, and several
    # groups get a repeater each, which the driver then drives in turn.
    def split(self, driver, sinks, depth=0, keep=True):
        if self.fits(driver, sinks):
            return [(driver, sinks)]
        if depth > 12:
            fail(f"{driver.label}: no tree of {REPEATER} reaches its sinks")
        pool = list(self.pool)
        # The driver keeps the nearest sinks that it can take beside one repeater input. Where that leaves it no
        # room for the repeaters that the other sinks need, it keeps none.
        near = []
        for sink in sorted(sinks, key=lambda sink: (distance(driver.origin(self.change, sink.position), sink.position),
                                                    sink.position)):
            slot = Sink(driver.origin(self.change, sink.position), self.input_cap, None)
            if not keep or not self.fits(driver, near + [sink, slot]):
                break
            near.append(sink)
        far = [sink for sink in sinks if sink not in near]
        groups = self.groups_of(far)

        if len(groups) > 1 and any(len(group) > 1 for group in groups):
            segments = []
            heads = []
            for group in groups:
                if len(group) == 1:
                    heads += group
                    continue
                spare = self.nearest_spare(centroid([sink.position for sink in group]))
                self.pool.remove(spare)
                following, head = self.repeater(spare)
                segments += self.split(following, group, depth + 1)
                heads.append(head)
            return self.split(driver, near + heads, depth + 1) + segments

        tree = [(driver, list(near))]
        for group in (groups if len(groups) > 1 else [far]):
            found = self.chain(tree, group)
            # An old next-state net gains nothing from a repeater beyond its gate, and a trial has no spares where
            # its own cells stand, so such a net is taken as it is and listed
            if found is None and (self.trial or driver.tap in self.change.destination_taps):
                driver.unreached = True
                return [(driver, sinks)]
            if found is None and keep and near and not driver.tap:
                self.pool = pool
                return self.split(driver, sinks, depth, keep=False)
            if found is None:
                target = centroid([sink.position for sink in group])
                fail(f"{driver.label}: no chain of free {REPEATER} reaches ({target[0]:.0f}, {target[1]:.0f}) um")
            tree += found
        return tree


class Drive:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.cells = {}

    def __getitem__(self, cell):
        if cell not in self.cells:
            self.cells.update(read_drive(self.text, [cell]))
        return self.cells[cell]


# NETS OF THE CHANGE
# A logic net becomes one segment, or several with repeaters between them. The first segment of a tap is the
# existing net of its class nearest to its sinks, and of a new register's output in the spare netlist its
# present output net.
OUTPUT_NAMES = {"shd_next": "metal_shd_motion_off_d", "copy_next": "metal_motion_off_d",
                "rdata4_next": "metal_rdata_4_d", "shd_motion_off_q": "metal_shd_motion_off",
                "motion_off_q": "metal_motion_off"}


def label_of(net):
    found = re.fullmatch(r"(.*)\$inverted(\d+)", net)
    if found:
        return label_of(found.group(1)) + "_n" + found.group(2)
    if net in OUTPUT_NAMES:
        return OUTPUT_NAMES[net]
    found = re.fullmatch(r"med_next(?:_old)?\[(\d+)\]", net)
    if found:
        name = MEDIAN[int(found.group(1))].split(".")[-1]
        return "metal_" + re.sub(r"\W+", "_", name).strip("_") + ("_old" if "_old" in net else "")
    return "metal_" + (re.sub(r"\W+", "_", net).strip("_") if not net.startswith("_") else "net_" + net.strip("_"))


class Segment:
    def __init__(self, name, driver, sinks, length, load, transition, long_hop):
        self.name = name
        self.driver = driver            # ("node", node, pin) or ("tap", port)
        self.sinks = sinks
        self.length = length
        self.load = load
        self.transition = transition    # estimate at the driver, ns
        self.long_hop = long_hop


def build_segments(change, nodes, drive, repeaters, trial):
    nets = defaultdict(lambda: {"driver": None, "sinks": []})
    for node in nodes:
        outputs = change.outputs(node)
        for pin, net in node.pins.items():
            if pin in outputs:
                if nets[net]["driver"] is not None:
                    fail(f"logic net {net} has two drivers")
                nets[net]["driver"] = (node, pin)
            else:
                nets[net]["sinks"].append((node, pin))

    segments = []
    for net in sorted(nets):
        entry = nets[net]
        sinks = [Sink(node.position(), drive[CELL_PREFIX + node.spare["type"]]["capacitance"][pin], ("node", node, pin))
                 for node, pin in entry["sinks"]]
        for instance, pin in change.destinations.get(net, []):
            sinks.append(Sink(change.place_of(instance), drive[change.design.cell(instance)]["capacitance"][pin],
                              ("existing", instance, pin)))
        if not sinks:
            fail(f"logic net {net} has no sink")
        first_name = None
        if net in change.taps:
            if entry["driver"] is not None:
                fail(f"tap {net} is driven inside the logic")
            driver = Driver(f"tap {net}", tap=net)
        elif entry["driver"] is None:
            fail(f"logic net {net} has no driver and is no tap")
        else:
            node, pin = entry["driver"]
            existing = []
            if node.kind == "flop" and not trial:
                first_name = change.design.net(node.spare["inst"], pin)
                for instance, load_pin in change.design.loads.get(first_name, []):
                    existing.append((change.place_of(instance),
                                     drive[change.design.cell(instance)]["capacitance"].get(load_pin, 0.0)))
            driver = Driver(f"{short(node.spare['type'])} {node.spare['inst']} ({label_of(net)})",
                            node.position(), CELL_PREFIX + node.spare["type"], pin, existing=existing)
            driver.node = node
        pieces = repeaters.split(driver, sinks)
        label = label_of(net)
        names = {}
        attached = {}
        for piece_driver, piece_sinks in pieces:
            if piece_driver is driver and driver.tap:
                target = centroid([sink.position for sink in piece_sinks])
                attached[id(piece_sinks[0])] = change.attach(net, target)[1]
                names[id(piece_driver)] = attached[id(piece_sinks[0])]
            elif piece_driver is driver:
                names[id(piece_driver)] = first_name or label
            else:
                names[id(piece_driver)] = f"{label}_r{len(names)}"
        for piece_driver, piece_sinks in pieces:
            name = attached[id(piece_sinks[0])] if piece_driver.tap else names[id(piece_driver)]
            for sink in piece_sinks:
                if sink.reference[0] == "node" and sink.reference[1].kind == "repeater":
                    sink.reference[1].pins["A"] = name
            if piece_driver.tap:
                reference = ("tap", net)
            elif piece_driver is driver:
                reference = ("node", piece_driver.node, piece_driver.pin)
            else:
                reference = ("node", piece_driver.node, "X")
                piece_driver.node.pins["X"] = name
                piece_driver.node.role = f"repeater on {label}"
            length, load = repeaters.estimate(piece_driver, piece_sinks)
            if piece_driver.tap:
                estimate = change.tap_slew(name, [sink.position for sink in piece_sinks],
                                           [sink.capacitance for sink in piece_sinks])
            else:
                estimate = transition(drive[piece_driver.cell], piece_driver.pin, load)
            segment = Segment(name, reference, piece_sinks, length, load, estimate, piece_driver.long_hop)
            segment.unreached = piece_driver.unreached
            segments.append(segment)
    return segments


# ROLES
def assign_roles(nodes):
    readers = defaultdict(list)
    for node in nodes:
        for pin, net in node.original.items():
            readers[net].append(node)
    labels = {"shd_next": "next state of shd_motion_off", "copy_next": "next state of motion_off",
              "rdata4_next": "CTRL bit 4 read-back"}
    for bit, register in enumerate(MEDIAN):
        labels[f"med_next[{bit}]"] = "zeroing of " + register.split(".")[-1]
    for node in nodes:
        if node.kind == "flop":
            node.role = f"{node.name} register"
            continue
        reached = set()
        pending = [net for pin, net in node.original.items() if pin in ("X", "Y")]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in labels:
                reached.add(labels[net])
            for reader in readers[net]:
                if reader.kind == "gate":
                    pending += [other for pin, other in reader.original.items() if pin in ("X", "Y")]
        node.role = ", ".join(sorted(reached)) if len(reached) <= 2 else f"{len(reached)} next states"


# EDITS
def make_edits(change, nodes, segments, metal_registers, references, trial):
    design = change.design
    connections = []
    created = []
    for segment in segments:
        existing_net = segment.name in design.drivers or segment.name in design.loads
        if not existing_net and segment.name not in created:
            created.append(segment.name)
        pins = []
        if segment.driver[0] == "node":
            pins.append((segment.driver[1].spare["inst"], segment.driver[2]))
        for sink in segment.sinks:
            kind, owner, pin = sink.reference
            pins.append((owner.spare["inst"] if kind == "node" else owner, pin))
        for instance, pin in pins:
            current = None if trial and instance.startswith("spare_") else \
                design.netlist.instances[instance][1].get(pin)
            if current != ("net", segment.name):
                connections.append([instance, pin, segment.name])

    # Trial cells are new: each flop takes the clock of a register of its clock
    if trial:
        for node in nodes:
            if node.kind == "flop":
                connections.append([node.spare["inst"], "CLK", design.net(references[node.clock], "CLK")])

    # Every register of the metal netlist must have its name in the patched netlist
    renames = []
    spare_registers = {name for name, (cell, pins) in design.netlist.instances.items()
                       if design.library[cell]["state"] and {"D", "Q"} <= set(pins) and not name.startswith("spare_")}
    new_bases = {}
    for node in nodes:
        if node.kind == "flop":
            new_bases[node.register] = node
    by_base = defaultdict(list)
    for name in sorted(spare_registers - metal_registers):
        by_base[base_name(name)].append(name)
    renamed = set()
    for name in sorted(metal_registers - spare_registers):
        if base_name(name) in new_bases:
            renames.append([new_bases[base_name(name)].spare["inst"], name])
            new_bases.pop(base_name(name))
            continue
        found = by_base.get(base_name(name), [])
        if len(found) != 1:
            fail(f"register {name} of the metal netlist has {len(found)} counterparts in the spare netlist")
        renames.append([found[0], name])
        renamed.add(found[0])
    if new_bases:
        fail(f"no register {', '.join(sorted(new_bases))} in the metal netlist")
    left = sorted(spare_registers - metal_registers - renamed)
    if left:
        fail(f"registers of the spare netlist without counterpart in the metal netlist: {' '.join(left[:10])}")

    # Only used spares and the registers whose next state changes are connected
    allowed = {pin for pins in change.destinations.values() for pin in pins}
    used = {node.spare["inst"] for node in nodes}
    for instance, pin, net in connections:
        if instance not in used and (instance, pin) not in allowed:
            fail(f"the change would connect {instance}/{pin}, which is neither a used spare nor a changed D input")

    spares = [{"inst": node.spare["inst"], "type": node.spare["type"], "island": node.spare["island"],
               "x": round(node.spare["x"], 3), "y": round(node.spare["y"], 3), "role": node.role}
              for node in sorted(nodes, key=lambda node: node.spare["inst"])]
    # The layout renames only the spare flops that become registers, whose names the sign-off's equivalence
    # needs to pair the new registers, and keeps every other instance name, since the frozen comparison counts a
    # renamed cell as removed and added. All the registers' names in the metal netlist serve the proof copies.
    layout_renames = [pair for pair in renames if pair[0].startswith("spare_")]
    edits = {"nets": created, "renames": layout_renames, "register_names": renames, "connections": connections,
             "spares": spares}
    if trial:
        edits["trial_cells"] = [{"inst": spare["inst"], "type": spare["type"]} for spare in spares]
    return edits


# REPORT
def write_report(path, edits, segments, free, nodes, taps, notes, trial):
    used = {node.spare["inst"] for node in nodes}
    lines = []
    if trial:
        lines += ["TRIAL: the spare places are taken for new cells, so this edit list is no metal-only change", ""]
    lines += ["SPARES USED", f"{'spare':<13} {'type':<15} {'island':<6} {'x_um':>9} {'y_um':>9}  role"]
    for spare in edits["spares"]:
        lines.append(f"{spare['inst']:<13} {spare['type']:<15} {spare['island']:<6} {spare['x']:>9.2f} "
                     f"{spare['y']:>9.2f}  {spare['role']}")
    counts = defaultdict(int)
    for spare in edits["spares"]:
        counts[spare["type"]] += 1
    lines += ["", "CELLS USED BY TYPE"] + [f"{count:4d} {cell}" for cell, count in sorted(counts.items())]
    lines.append(f"{sum(counts.values()):4d} in all")

    lines += ["", "SPARES LEFT", "island  clock     free  of which"]
    by_island = defaultdict(list)
    for name, spare in free.items():
        by_island[spare["island"]].append(spare)
    for island in sorted(by_island):
        left = [spare for spare in by_island[island] if spare["inst"] not in used]
        kinds = defaultdict(int)
        for spare in left:
            kinds[spare["type"]] += 1
        lines.append(f"{island:<7} {by_island[island][0]['clock']:<9} {len(left):4d}  "
                     + " ".join(f"{cell}x{count}" if count > 1 else cell for cell, count in sorted(kinds.items())))

    lines += ["", "TAPS", f"{'port':<18} net"]
    lines += [f"{port:<18} {net}" for port, net in sorted(taps.items())]
    lines += [""] + notes

    lines += ["", "NETS CHANGED", f"{'net':<34} {'new':<4} {'driver':<34} {'sinks':>5} {'length_um':>9} "
              f"{'load_pf':>8} {'slew_ns':>7}"]
    for segment in segments:
        if segment.driver[0] == "tap":
            driver = f"existing, tap {segment.driver[1]}"
        else:
            driver = f"{segment.driver[1].spare['inst']}/{segment.driver[2]}"
        new = "yes" if segment.name in edits["nets"] else "no"
        slew = f"{segment.transition:7.3f}" if segment.transition is not None else "      -"
        lines.append(f"{segment.name:<34} {new:<4} {driver:<34} {len(segment.sinks):5d} {segment.length:9.1f} "
                     f"{segment.load:8.4f} {slew}{'  long hop' if segment.long_hop else ''}"
                     f"{'  beyond reach' if segment.unreached else ''}"
                     f"{'  over 0.4 ns' if segment.transition is not None and segment.transition > 0.4 else ''}")
    lines += ["", "Lengths are spanning-tree estimates over cell centres, loads add "
              f"{WIRE_CAP * 1000:.2f} fF per um to the pins, and slews are the driver's output transition in the "
              f"slow library at {INPUT_TRANSITION} ns input transition, before the wire's own delay. A tapped net "
              f"counts its remaining pins too, and its new branch is held to {TAP_BRANCH_UM:.0f} um where a repeater "
              f"can be reached. A long hop is longer than {HOP_UM:.0f} um or over the {TARGET_TRANSITION} ns target, "
              f"since no free repeater lies nearer on the way. A net beyond reach is an old next-state net whose gate "
              f"stands farther than that."]

    ties = sorted({spare["island"] for spare in edits["spares"]})
    lines += ["", "TIE NETS THAT LOSE PINS", " ".join(f"spare_{island}_tie" for island in ties)]
    old_d = sorted({net for port, net in taps.items() if port.startswith("med_next_old") or port == "rdata4_next_old"})
    lines += ["", "D NETS THAT LOSE THEIR REGISTER", " ".join(old_d)]
    lines += ["", "REGISTER NAMES IN THE METAL NETLIST"] + [f"{old} -> {new}" for old, new in edits["register_names"]]
    Path(path).write_text("\n".join(lines) + "\n")


# APPLY
# The edit list is written into a copy of the netlist text, pin by pin, so that every other line stays as it was.
VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S",
                           re.S)


TIED_LOW = "1'b0"


class Text:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.instances = {}         # name: {"cell", "name_span", "pins": {pin: span}, "close"}
        self.declared = set()
        self.vectors = set()
        self.declarations_end = None
        self.end = None
        self.scan()

    def scan(self):
        tokens = [(match.group(0), match.start(), match.end()) for match in VERILOG_TOKEN.finditer(self.text)
                  if not match.group(0).startswith(("//", "/*"))]
        position = 0
        modules = 0

        def name_of(token):
            return token[1:] if token.startswith("\\") else token

        while position < len(tokens):
            word = tokens[position][0]
            if word == "module":
                modules += 1
                while tokens[position][0] != ";":
                    position += 1
                position += 1
                continue
            if word == "endmodule":
                self.end = tokens[position][1]
                position += 1
                continue
            if word in ("input", "output", "inout", "wire", "assign"):
                start = position
                while tokens[position][0] != ";":
                    position += 1
                if word != "assign":
                    vector = tokens[start + 1][0] == "["
                    for token, _, _ in tokens[start + 1:position]:
                        if token not in "[]:,;" and not token.isdigit():
                            self.declared.add(name_of(token))
                            if vector:
                                self.vectors.add(name_of(token))
                    self.declarations_end = tokens[position][2]
                position += 1
                continue
            cell = word
            cell_start = tokens[position][1]
            name, name_start, name_end = tokens[position + 1]
            if tokens[position + 2][0] != "(":
                fail(f"unread statement at {cell} {name}")
            position += 3
            pins = {}
            while tokens[position][0] != ")":
                if tokens[position][0] == ",":
                    position += 1
                    continue
                if tokens[position][0] != ".":
                    fail(f"positional connection in {name}")
                pin = tokens[position + 1][0]
                position += 3
                depth = 1
                start = tokens[position - 1][2]
                while depth:
                    if tokens[position][0] == "(":
                        depth += 1
                    elif tokens[position][0] == ")":
                        depth -= 1
                    position += 1
                pins[pin] = (start, tokens[position - 1][1])
            self.instances[name_of(name)] = {"cell": cell, "name_span": (name_start, name_end), "pins": pins,
                                             "close": tokens[position][1],
                                             "span": (cell_start, tokens[position + 1][2])}
            position += 2
        if modules != 1 or self.end is None or self.declarations_end is None:
            fail("the netlist must hold exactly one module with declarations")

    def reference(self, name):
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
            return name
        found = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", name)
        if found and found.group(1) in self.vectors:
            return name
        return f"\\{name} "


def apply_edits(args):
    library = read_liberty(args.liberty)
    edits = json.loads(Path(args.edits).read_text())
    for key in ("nets", "renames", "connections", "spares"):
        if key not in edits:
            fail(f"{args.edits} has no {key}")
    text = Text(args.netlist)
    netlist = Netlist(args.netlist)
    known_nets = set(text.declared)
    for cell, pins in netlist.instances.values():
        known_nets.update(connection[1] for connection in pins.values() if connection[0] == "net")
    trial = {cell["inst"]: CELL_PREFIX + cell["type"] for cell in edits.get("trial_cells", [])}
    for net in edits["nets"]:
        if net in known_nets:
            fail(f"net {net} to create exists already")
    nets = known_nets | set(edits["nets"])

    changes = []
    added = defaultdict(list)
    trial_pins = defaultdict(dict)
    for instance, pin, net in edits["connections"]:
        if net not in nets:
            fail(f"connection of {instance}/{pin} to {net}, a net that neither exists nor is created")
        if instance in trial:
            trial_pins[instance][pin] = net
            continue
        if instance not in text.instances:
            fail(f"no instance {instance} in {args.netlist}")
        entry = text.instances[instance]
        if pin not in library[entry["cell"]]["inputs"] | library[entry["cell"]]["outputs"]:
            fail(f"{entry['cell']} {instance} has no pin {pin}")
        if pin in entry["pins"]:
            start, end = entry["pins"][pin]
            changes.append((start, end, text.reference(net)))
        else:
            added[instance].append(f",\n    .{pin}({text.reference(net)})")
    for instance, pins in added.items():
        close = text.instances[instance]["close"]
        changes.append((close, close, "".join(pins)))

    final_names = {}
    for old, new in edits["renames"] + [pair for pair in edits.get("register_names", []) if pair not in edits["renames"]]:
        final_names[old] = new
        if old in trial:
            continue
        if old not in text.instances:
            fail(f"no instance {old} to rename")
        start, end = text.instances[old]["name_span"]
        changes.append((start, end, text.reference(new).rstrip()))

    declarations = "".join(f"\n wire {text.reference(net)};" for net in edits["nets"])
    changes.append((text.declarations_end, text.declarations_end, declarations))

    # New cells of a trial: every input that the edits leave open is tied low
    cells = []
    for instance, cell in sorted(trial.items()):
        pins = dict(trial_pins[instance])
        for pin in sorted(library[cell]["inputs"]):
            pins.setdefault(pin, None)
        connections = ",\n    ".join(f".{pin}({TIED_LOW if net is None else text.reference(net)})"
                                     for pin, net in sorted(pins.items()))
        cells.append(f" {cell} {text.reference(final_names.get(instance, instance))} ({connections});\n")
    changes.append((text.end, text.end, "".join(cells)))

    result = text.text
    for start, end, replacement in sorted(changes, key=lambda change: (change[0], change[1]), reverse=True):
        result = result[:start] + replacement + result[end:]
    Path(args.out).write_text(result)

    # Every edit must be found in the written netlist
    patched = Netlist(args.out)
    for instance, pin, net in edits["connections"]:
        name = final_names.get(instance, instance)
        if name not in patched.instances or patched.instances[name][1].get(pin) != ("net", net):
            fail(f"{instance}/{pin} is not on {net} in {args.out}")
    for old, new in edits["renames"] + [pair for pair in edits.get("register_names", []) if pair not in edits["renames"]]:
        if old in patched.instances or new not in patched.instances:
            fail(f"{old} is not renamed {new} in {args.out}")
    print(f"metal_eco: {len(edits['connections'])} connections, {len(edits['nets'])} new nets, "
          f"{len(edits['renames'])} renames and {len(trial)} new cells written to {args.out}")


# PROOF COPY
# A spare flop that the change leaves unused has its D input tied low and drives only scan inputs, which no
# register pairs with in a proof register by register, and antenna diodes that the router put on that net, which
# read nothing. The proof copy drops it and ties low the scan inputs that it drove, since the proof holds scan_en
# low and no scan input is read then.
def is_diode(netlist, name):
    return re.search(r"__diode_\d+$", netlist.instances[name][0]) is not None


def proof_copy(args):
    library = read_liberty(args.liberty)
    netlist = Netlist(args.netlist)
    design = Design(netlist, library)
    text = Text(args.netlist)
    changes = []
    unused = [name for name, (cell, pins) in sorted(netlist.instances.items())
              if re.fullmatch(r"spare_\d+_\d+", name) and library[cell]["state"]]
    for name in unused:
        cell, pins = netlist.instances[name]
        tie = f"spare_{name.split('_')[1]}_tie"
        if pins.get("D") != ("net", tie):
            fail(f"spare flop {name} is unused but its D is not on {tie}")
        output = design.net(name, "Q")
        readers = []
        pending = [output]
        while pending:
            net = pending.pop()
            for reader, pin in design.loads.get(net, []):
                if is_diode(netlist, reader):
                    continue
                if design.repeater_parity(reader) is not None:
                    pending.append(design.output_net(reader))
                elif pin == "SCD":
                    readers.append(reader)
                else:
                    fail(f"unused spare flop {name} reaches {reader}/{pin}, which is no scan input")
        if output in netlist.ports:
            fail(f"unused spare flop {name} drives the port {output}")
        start, end = text.instances[name]["span"]
        changes.append((start, end, ""))
        for reader, pin in design.loads.get(output, []):
            if reader not in unused and not is_diode(netlist, reader):
                span = text.instances[reader]["pins"][pin]
                changes.append((span[0], span[1], TIED_LOW))
    result = text.text
    for start, end, replacement in sorted(changes, reverse=True):
        result = result[:start] + replacement + result[end:]
    Path(args.out).write_text(result)
    print(f"metal_eco: {len(unused)} unused spare flops left out of {args.out}")


def spoil_edits(args):
    edits = json.loads(Path(args.edits).read_text())
    kept = [connection for connection in edits["connections"] if connection[:2] != [args.instance, args.pin]]
    if len(kept) == len(edits["connections"]):
        fail(f"no connection of {args.instance}/{args.pin} in {args.edits}")
    edits["connections"] = kept
    Path(args.out).write_text(json.dumps(edits, indent=1) + "\n")
    print(f"metal_eco: {args.out} leaves {args.instance}/{args.pin} as it was")


# EDIT LIST
def write_edit_list(args):
    library = read_liberty(args.liberty)
    drive = Drive(args.liberty[0])
    sizes = read_sizes(args.lef)
    trial = args.trial_new_cells is not None
    netlist = Netlist(args.netlist)
    if netlist.assigns:
        fail(f"{args.netlist} holds assign statements, which are not read")
    design = Design(netlist, library)
    places = read_places(args.def_file, sizes)
    islands = read_islands(args.islands)
    print(f"metal_eco: {len(netlist.instances)} instances in {args.netlist}, {len(places)} components in {args.def_file}")

    taps, destinations, references, notes = find_taps(design)
    for note in notes:
        print(f"metal_eco: {note}")

    spare_places = read_places(args.trial_new_cells, sizes) if trial else places
    spares = find_spares(design, spare_places, islands, trial)
    free = {name: spare for name, spare in spares.items() if trial or free_spare(design, spare)}
    if not trial:
        for spare in free.values():
            if spare["type"] == FLOP:
                check_flop_clock(design, spare)
    print(f"metal_eco: {len(spares)} spares in {len(islands)} islands, {len(free)} free")

    logic, nodes = read_logic(args.logic, library)
    expected_inputs = set(taps) | set(NEW_REGISTERS)
    expected_outputs = set(destinations) | {entry[2] for entry in NEW_REGISTERS.values()}
    for port, direction in logic.ports.items():
        if direction == "input" and port not in expected_inputs:
            fail(f"logic input {port} is no tap")
        if direction == "output" and port not in expected_outputs:
            fail(f"logic output {port} has no destination")
    for port in expected_outputs:
        if logic.ports.get(port) != "output":
            fail(f"logic has no output {port}")
    unused = sorted(port for port in taps if logic.ports.get(port) != "input")
    if unused:
        fail(f"taps {' '.join(unused)} are no logic inputs")
    for port, (register, clock, next_state) in NEW_REGISTERS.items():
        flop = Node(register.split(".")[-1], FLOP, {"D": next_state, "Q": port}, kind="flop")
        flop.clock = clock
        flop.register = register
        nodes.append(flop)
    assign_roles(nodes)

    change = Change(design, library, drive, places, taps, destinations)
    mapped = map_spares(change, nodes, free, trial)
    used = {node.spare["inst"] for node in mapped}
    repeaters = Repeaters(change, drive, free, used, trial)
    segments = build_segments(change, mapped, drive, repeaters, trial)
    repeater_nodes = []
    for segment in segments:
        if segment.driver[0] == "node" and segment.driver[1].kind == "repeater":
            repeater_nodes.append(segment.driver[1])
    everything = mapped + repeater_nodes

    metal = Netlist(args.metal_netlist)
    metal_registers = {name for name, (cell, pins) in metal.instances.items()
                       if cell in library and library[cell]["state"] and {"D", "Q"} <= set(pins)}
    edits = make_edits(change, everything, segments, metal_registers, references, trial)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(edits, indent=1) + "\n")
    write_report(args.report, edits, segments, free, everything, taps, notes, trial)

    counts = defaultdict(int)
    for node in everything:
        counts[node.spare["type"]] += 1
    print(f"metal_eco: {len(everything)} spares used: " + ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items())))
    for segment in segments:
        if segment.length > HOP_UM * 0.6 or segment.unreached or \
                segment.driver[0] == "node" and segment.driver[1].kind == "repeater":
            slew = f", {segment.transition:.3f} ns" if segment.transition is not None else ""
            print(f"metal_eco: net {segment.name}: {len(segment.sinks)} sinks, {segment.length:.0f} um{slew}"
                  f"{', long hop, no free repeater nearer on the way' if segment.long_hop else ''}"
                  f"{', beyond the reach of its driver' if segment.unreached else ''}")
    risks = [segment for segment in segments if segment.transition is not None and segment.transition > 0.4]
    for segment in risks:
        driver = segment.driver[1] if segment.driver[0] == "tap" else segment.driver[1].spare["inst"]
        print(f"metal_eco: SLEW RISK: net {segment.name} ({driver}) {segment.transition:.3f} ns by estimate, "
              f"{segment.length:.0f} um")
    print(f"metal_eco: {len(edits['connections'])} connections, {len(edits['nets'])} new nets, "
          f"{len(edits['renames'])} renames written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Edit list of the metal-only change onto spare cells")
    steps = parser.add_subparsers(dest="step", required=True)
    edits = steps.add_parser("edits", help="find the taps, map the logic onto spares and write the edit list")
    edits.add_argument("--netlist", required=True, type=Path, help="routed netlist of the spare revision")
    edits.add_argument("--def", dest="def_file", required=True, type=Path, help="its DEF, for the cell places")
    edits.add_argument("--islands", required=True, type=Path)
    edits.add_argument("--logic", required=True, type=Path, help="the change's logic mapped onto island cells")
    edits.add_argument("--metal-netlist", required=True, type=Path, help="synthesized netlist of the metal RTL")
    edits.add_argument("--liberty", required=True, nargs="+", type=Path, help="the cell library first")
    edits.add_argument("--lef", required=True, type=Path, help="cell LEF, for the cell sizes")
    edits.add_argument("--out", required=True, type=Path)
    edits.add_argument("--report", required=True, type=Path)
    edits.add_argument("--trial-new-cells", type=Path, metavar="DEF",
                       help="trial on a netlist without spares: the spares of this DEF become new cells")
    apply = steps.add_parser("apply", help="write the edit list into a copy of a netlist")
    apply.add_argument("--netlist", required=True, type=Path)
    apply.add_argument("--edits", required=True, type=Path)
    apply.add_argument("--liberty", required=True, nargs="+", type=Path)
    apply.add_argument("--out", required=True, type=Path)
    proof = steps.add_parser("proof-copy", help="copy a patched netlist without its unused spare flops")
    proof.add_argument("--netlist", required=True, type=Path)
    proof.add_argument("--liberty", required=True, nargs="+", type=Path)
    proof.add_argument("--out", required=True, type=Path)
    spoil = steps.add_parser("spoil", help="copy an edit list without the connection of one pin")
    spoil.add_argument("--edits", required=True, type=Path)
    spoil.add_argument("--instance", required=True)
    spoil.add_argument("--pin", required=True)
    spoil.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    if args.step == "edits":
        write_edit_list(args)
    elif args.step == "apply":
        apply_edits(args)
    elif args.step == "proof-copy":
        proof_copy(args)
    else:
        spoil_edits(args)


if __name__ == "__main__":
    main()
