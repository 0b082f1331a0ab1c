#!/usr/bin/env python3
import argparse
import hashlib
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    sys.exit(f"eco_cone: {message}")


# LIBERTY
# Pin directions, output functions and whether a cell stores state, for each cell of the libraries
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                cells[cell] = {"outputs": set(), "inputs": set(), "state": False, "functions": {}}
                pin = None
                continue
            if cell is None:
                continue
            found = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and pin is not None:
                cells[cell]["outputs" if found.group(1) == "output" else "inputs"].add(pin)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and pin is not None:
                cells[cell]["functions"][pin] = found.group(1)
                continue
            if re.match(r"\s*(ff|latch|statetable|ff_bank|latch_bank|memory)\s*\(", line):
                cells[cell]["state"] = True
    return cells


# A Liberty function as Python over bit-parallel integers, with the pins it reads
def compile_function(text):
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    pins = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    body = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    body = re.sub(r"\b1\b", "m", re.sub(r"\b0\b", "0", body))
    return pins, eval(f"lambda v, m: ({body}) & m")


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self, path):
        self.ports = {}          # name: direction, each bit apart
        self.instances = {}      # name: (cell, {pin: net})
        self.assigns = []        # (target, source)
        self.parse(list(tokens(Path(path).read_text())))

    def parse(self, items):
        position = 0

        def take():
            nonlocal position
            item = items[position]
            position += 1
            return item

        def peek():
            return items[position] if position < len(items) else ("", "")

        def expression():
            kind, value = take()
            if kind == "symbol" and value == "{":
                parts = []
                while peek() != ("symbol", "}"):
                    parts.append(expression())
                    if peek() == ("symbol", ","):
                        take()
                take()
                return ("concat", parts)
            if kind == "number":
                return ("const", value)
            if peek() == ("symbol", "["):
                take()
                index = take()[1]
                if peek() == ("symbol", ":"):
                    fail(f"part select {value}[{index}:...] in a pin connection")
                take()
                return ("net", f"{value}[{index}]")
            return ("net", value)

        while position < len(items):
            kind, value = take()
            if kind != "name":
                continue
            if value == "assign":
                target = expression()
                take()
                source = expression()
                take()
                self.assigns.append((target, source))
                continue
            if value in ("module", "endmodule"):
                if value == "module":
                    while take() != ("symbol", ";"):
                        pass
                continue
            if value in ("input", "output", "inout", "wire"):
                width = None
                if peek() == ("symbol", "["):
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                    width = (high, low)
                names = []
                while peek() != ("symbol", ";"):
                    item = take()
                    if item[0] == "name":
                        names.append(item[1])
                take()
                if value in ("input", "output", "inout"):
                    for name in names:
                        if width is None:
                            self.ports[name] = value
                        else:
                            step = 1 if width[0] >= width[1] else -1
                            for bit in range(width[1], width[0] + step, step):
                                self.ports[f"{name}[{bit}]"] = value
                continue
            # CELL NAME ( .PIN ( EXPR ) , ... ) ;
            cell = value
            name = take()[1]
            if take() != ("symbol", "("):
                fail(f"unexpected text after {cell} {name}")
            pins = {}
            while peek() != ("symbol", ")"):
                if take() != ("symbol", "."):
                    fail(f"positional connection in {name}")
                pin = take()[1]
                take()
                if peek() == ("symbol", ")"):
                    connection = None
                else:
                    connection = expression()
                take()
                if connection is not None:
                    pins[pin] = connection
                if peek() == ("symbol", ","):
                    take()
            take()
            take()
            self.instances[name] = (cell, pins)


# SIMULATION
# Each net gets a signature, its values under random patterns, and a support, the cone inputs that it reads.
# A register output, a macro output and a port are inputs, keyed by their names, which both netlists share.
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def random_word(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(PATTERNS)


class Simulation:
    def __init__(self, netlist, library, held):
        self.netlist = netlist
        self.library = library
        self.held = held            # ports held at a value
        self.drivers = {}
        self.compiled = {}
        for name, (cell, pins) in netlist.instances.items():
            if cell not in library:
                fail(f"cell {cell} of {name} is in no library")
            for pin, connection in pins.items():
                if pin in library[cell]["outputs"]:
                    for position, net in enumerate(nets_of(connection)):
                        if net in self.drivers:
                            fail(f"net {net} has several drivers")
                        bit = f"[{position}]" if connection[0] == "concat" else ""
                        self.drivers[net] = (name, pin + bit)
        self.values = {}
        self.supports = {}

    def combinational(self, name):
        cell = self.library[self.netlist.instances[name][0]]
        return not cell["state"] and cell["functions"]

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.library[cell]["functions"][pin])
        return self.compiled[key]

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.drivers:
                key = f"port:{current}" if current in self.netlist.ports else f"net:{current}"
                if current in self.held:
                    self.values[current] = MASK if self.held[current] else 0
                    self.supports[current] = frozenset()
                else:
                    self.values[current] = random_word(key)
                    self.supports[current] = frozenset([key])
                stack.pop()
                continue
            driver, pin = self.drivers[current]
            cell, pins = self.netlist.instances[driver]
            if not self.combinational(driver):
                key = f"pin:{driver}/{pin}"
                self.values[current] = random_word(key)
                self.supports[current] = frozenset([key])
                stack.pop()
                continue
            inputs, function = self.function(cell, pin)
            waiting = [pins[name][1] for name in inputs
                       if pins.get(name, ("", ""))[0] == "net" and pins[name][1] not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            operands = {}
            support = set()
            for name in inputs:
                connection = pins.get(name)
                if connection is None:
                    fail(f"pin {name} of {driver} is not connected")
                if connection[0] == "const":
                    operands[name] = MASK if connection[1].endswith("1") else 0
                else:
                    operands[name] = self.values[connection[1]]
                    support |= self.supports[connection[1]]
            self.values[current] = function(operands, MASK)
            self.supports[current] = frozenset(support)
            stack.pop()
        return self.values[net]


def nets_of(connection):
    if connection[0] == "net":
        return [connection[1]]
    if connection[0] == "concat":
        return [net for part in reversed(connection[1]) for net in nets_of(part)]
    return []


# Register name without its bit and the synthesis suffix
def register_base(name):
    return re.sub(r"\[\d+\]$", "", name.split("$")[0])


def bit_suffix(name):
    found = re.search(r"(\[\d+\])\$", name)
    return found.group(1) if found else ""


def module_of(name):
    return name.split(".")[0] + "." if "." in name else ""


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Write fan-in cones of changed registers as database edits")
    steps = parser.add_subparsers(dest="step", required=True)
    extract = steps.add_parser("extract", help="find the cones and write each group of cells as logic to remap")
    extract.add_argument("--patched", required=True, type=Path, help="synthesized netlist of the new RTL")
    extract.add_argument("--base", required=True, type=Path, help="routed netlist of the base revision")
    extract.add_argument("--registers", required=True, nargs="+", help="new and changed registers, without bits")
    extract.add_argument("--liberty", required=True, nargs="+", type=Path)
    extract.add_argument("--hold", nargs="*", default=["scan_en=0"], help="base ports held in functional mode")
    extract.add_argument("--cones", required=True, type=Path, help="folder for the cone logic")
    edits = steps.add_parser("edits", help="write the edits from the remapped cones")
    edits.add_argument("--cones", required=True, type=Path)
    edits.add_argument("--liberty", required=True, nargs="+", type=Path)
    edits.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    if args.step == "edits":
        write_edits(args)
        return

    library = read_liberty(args.liberty)
    patched = Netlist(args.patched)
    base = Netlist(args.base)
    for netlist, path in ((patched, args.patched), (base, args.base)):
        if netlist.assigns:
            fail(f"{path} holds assign statements, which are not read")
    print(f"eco_cone: {len(patched.instances)} instances in the patched netlist, {len(base.instances)} in the base")
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    new_sim = Simulation(patched, library, {})
    base_sim = Simulation(base, library, held)

    def stores_state(name):
        return library[patched.instances[name][0]]["state"]

    # REGISTERS
    wanted = set(args.registers)
    registers = sorted(name for name in patched.instances if stores_state(name) and register_base(name) in wanted)
    found = {register_base(name) for name in registers}
    for missing in sorted(wanted - found):
        fail(f"no register {missing} in the patched netlist")
    # Registers of both netlists whose next state differs are changed too, named or not
    found = []
    for name, (cell, pins) in sorted(patched.instances.items()):
        if name in registers or not stores_state(name) or name not in base.instances or "D" not in pins:
            continue
        base_pins = base.instances[name][1]
        if pins["D"][0] != "net" or base_pins.get("D", ("", ""))[0] != "net":
            continue
        if new_sim.evaluate(pins["D"][1]) != base_sim.evaluate(base_pins["D"][1]):
            found.append(name)
    for name in found:
        print(f"eco_cone: the next state of {name} differs from the base's, so it is changed too")
    registers = sorted(registers + found)
    new_registers = [name for name in registers if name not in base.instances]
    changed_registers = [name for name in registers if name in base.instances]
    for name in registers:
        cell, pins = patched.instances[name]
        if set(pins) - {"CLK", "D", "Q"} and name in new_registers:
            fail(f"new register {name} has pins other than CLK, D and Q: {sorted(pins)}")
        if pins.get("CLK", ("", ""))[0] != "net" or pins.get("D", ("", ""))[0] != "net":
            fail(f"register {name} has no clock or data net")
        if not library[cell]["state"] or "Q" not in pins:
            fail(f"register {name} is no flop with Q")

    # BASE SIGNATURES
    # Nets of the base by signature. Ports, and nets whose support holds a new register, are never reused.
    by_signature = defaultdict(list)
    base_loads = defaultdict(int)
    for name, (cell, pins) in base.instances.items():
        for pin, connection in pins.items():
            if pin in library[cell]["inputs"]:
                for net in nets_of(connection):
                    base_loads[net] += 1
    for net, (driver, pin) in base_sim.drivers.items():
        if not base_sim.combinational(driver) or net in base.ports:
            continue
        value = base_sim.evaluate(net)
        by_signature[value].append(net)

    # Nets of the base that equal a cone net: the same signature, not nearly constant, and the same support.
    # The stage takes the one nearest to the cone. The equivalence check proves every reuse afterwards.
    def base_matches(net, inverted=False):
        value = new_sim.evaluate(net)
        ones = bin(value).count("1")
        if min(ones, PATTERNS - ones) < PATTERNS // 64:
            return []
        if inverted:
            value = ~value & MASK
        support = new_sim.supports[net]
        return sorted(other for other in by_signature.get(value, []) if base_sim.supports[other] == support)

    # A net whose complement the base has is taken through one new inverter, unless an inverter drives it anyway
    inverter = "sky130_fd_sc_hd__inv_1"
    if inverter not in library:
        fail(f"no cell {inverter}")

    # CONES
    # Back from each D input through cells that store no state, up to registers, macros, ports, and nets that
    # the base already has. A cell belongs to the first register whose cone reaches it.
    cone = []
    group_of = {}
    inputs = {}
    seen = set()
    for register in registers:
        group = register_base(register)
        pending = [patched.instances[register][1]["D"]]
        while pending:
            connection = pending.pop()
            if connection[0] == "const":
                continue
            if connection[0] != "net":
                fail(f"a cone reaches a concatenation {connection}")
            net = connection[1]
            if net in seen:
                continue
            seen.add(net)
            if net in new_sim.drivers:
                driver, pin = new_sim.drivers[net]
                if not new_sim.combinational(driver):
                    inputs[net] = ("pin", driver, pin)
                    continue
                matches = base_matches(net)
                if matches:
                    inputs[net] = ("base", [base_sim.drivers[other] for other in matches], matches)
                    continue
                matches = [] if "__inv_" in patched.instances[driver][0] else base_matches(net, inverted=True)
                if matches:
                    name = f"{driver}$inverted"
                    base_net = f"{net}$inverted"
                    patched.instances[name] = (inverter, {"A": ("net", base_net), "Y": ("net", net)})
                    inputs[base_net] = ("base", [base_sim.drivers[other] for other in matches], matches)
                    cone.append(name)
                    group_of[name] = group
                    continue
                cone.append(driver)
                group_of[driver] = group
                cell, pins = patched.instances[driver]
                for input_pin, input_connection in pins.items():
                    if input_pin in library[cell]["inputs"]:
                        pending.append(input_connection)
            elif patched.ports.get(net) == "input":
                inputs[net] = ("port", net)
            else:
                fail(f"net {net} has no driver")
    cone = sorted(set(cone))

    # Cone inputs from registers of the base must exist there, or be new
    for net, source in inputs.items():
        if source[0] == "pin" and source[1] not in base.instances and source[1] not in new_registers:
            fail(f"cone input {net} comes from {source[1]}, which the base netlist lacks")
        if source[0] == "port" and source[1] not in base.ports:
            fail(f"cone input {net} is the port {source[1]}, which the base netlist lacks")

    # NAMES
    # New nets and cells take the prefix eco_burst_ inside the module of the patched cell
    net_names = {}

    def net_reference(connection):
        if connection[0] == "const":
            return ("const", "1" if connection[1].endswith("1") else "0")
        net = connection[1]
        if net in inputs:
            source = inputs[net]
            if source[0] == "port":
                return ("port", source[1])
            if source[0] == "base":
                return ("base", " ".join(tcl_word(f"{driver}/{pin}") for driver, pin in source[1]))
            if source[1] in new_registers:
                return ("new", f"{register_base(source[1])}_q{bit_suffix(source[1])}")
            return ("pin", f"{source[1]}/{source[2]}")
        if net not in net_names:
            driver = new_sim.drivers[net][0]
            net_names[net] = f"{module_of(driver)}eco_burst_net_{len(net_names)}"
        return ("new", net_names[net])

    # REGISTERS AND CLOCK PEERS
    # Registers of each module that share the new registers' clock give the clock leaf and the scan chain.
    new_lines = []
    clock_peers = {}
    for name in new_registers:
        cell, pins = patched.instances[name]
        clock = pins["CLK"][1]
        module = module_of(name)
        peers = sorted(other for other, (other_cell, other_pins) in patched.instances.items()
                       if other in base.instances and stores_state(other) and module_of(other) == module
                       and other_pins.get("CLK") == ("net", clock) and "RESET_B" not in other_pins
                       and "SET_B" not in other_pins)
        if not peers:
            fail(f"no register of {module} in the base shares the clock {clock} of {name}")
        clock_peers[module] = peers
        output = f"{register_base(name)}_q{bit_suffix(name)}"
        new_lines.append(f"eco_register {tcl_word(name)} {cell} {tcl_word(output)} {tcl_word(register_base(name))}")
    data = [[name, *net_reference(patched.instances[name][1]["D"])] for name in registers]

    # CONE LOGIC
    # Each group of cells becomes a module of plain logic, which synthesis maps again for area. A net that
    # another group or a D input reads is an output, and every net that the group reads but does not drive is
    # an input.
    readers = defaultdict(set)
    for name in cone:
        cell, pins = patched.instances[name]
        for pin, connection in pins.items():
            if pin in library[cell]["inputs"] and connection[0] == "net":
                readers[connection[1]].add(group_of[name])
    for name in registers:
        readers[patched.instances[name][1]["D"][1]].add("")

    args.cones.mkdir(parents=True, exist_ok=True)
    for old in args.cones.glob("cone_*"):
        old.unlink()
    groups = []
    for index, group in enumerate(sorted(set(group_of.values()))):
        members = [name for name in cone if group_of[name] == group]
        driven = set()
        for name in members:
            cell, pins = patched.instances[name]
            driven.update(connection[1] for pin, connection in pins.items()
                          if pin in library[cell]["outputs"] and connection[0] == "net")
        ports = {}
        port_of = {}

        def verilog_net(connection):
            if connection[0] == "const":
                return "1'b1" if connection[1].endswith("1") else "1'b0"
            net = connection[1]
            if net not in port_of:
                if net in driven and not readers[net] - {group}:
                    port_of[net] = f"w{len(port_of)}"
                else:
                    port = f"{'q' if net in driven else 'p'}{len(port_of)}"
                    port_of[net] = port
                    ports[port] = net_reference(connection)
            return port_of[net]

        assigns = []
        for name in members:
            cell, pins = patched.instances[name]
            for pin, function in library[cell]["functions"].items():
                if pin not in pins:
                    continue
                expression = function.replace("!", "~").replace("+", "|").replace("*", "&")
                expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b",
                                    lambda found: verilog_net(pins[found.group(1)]), expression)
                assigns.append(f"  assign {verilog_net(pins[pin])} = {expression};")
        top = f"cone_{index}"
        input_ports = sorted(port for port in ports if port.startswith("p"))
        output_ports = sorted(port for port in ports if port.startswith("q"))
        wires = sorted(name for name in port_of.values() if name.startswith("w"))
        text = [f"module {top} ({', '.join(input_ports + output_ports)});"]
        text += [f"  input {port};" for port in input_ports]
        text += [f"  output {port};" for port in output_ports]
        text += [f"  wire {wire};" for wire in wires]
        text += assigns + ["endmodule", ""]
        (args.cones / f"{top}.v").write_text("\n".join(text))
        original = []
        for name in members:
            cell, pins = patched.instances[name]
            original.append([cell, [[pin, *net_reference(pins[pin])] for pin in sorted(pins)]])
        groups.append({"top": top, "group": group, "module": module_of(members[0]), "cells": len(members),
                       "ports": ports, "original": original})

    description = {"registers": new_lines, "data": data, "clock_peers": clock_peers, "groups": groups,
                   "patched": str(args.patched), "base": str(args.base)}
    (args.cones / "cones.json").write_text(json.dumps(description, indent=1) + "\n")

    # REPORT
    by_cell = defaultdict(int)
    for name in cone:
        by_cell[patched.instances[name][0]] += 1
    reused = sorted(source[2][0] for source in inputs.values() if source[0] == "base")
    print(f"eco_cone: {len(new_registers)} new registers, {len(changed_registers)} changed: "
          + " ".join(changed_registers))
    print(f"eco_cone: {len(cone)} cone cells in {len(groups)} groups, {len(inputs)} cone inputs: "
          f"{sum(1 for source in inputs.values() if source[0] == 'pin')} register outputs, "
          f"{len(reused)} base nets reused, {sum(1 for source in inputs.values() if source[0] == 'port')} ports")
    for cell, count in sorted(by_cell.items()):
        print(f"  {count:4d} {cell}")


# EDITS
# The remapped cones become cells of their group. Their inner nets get new names, and a port that the
# remapped logic ties straight to another stands for that one everywhere.
def write_edits(args):
    library = read_liberty(args.liberty)
    description = json.loads((args.cones / "cones.json").read_text())
    aliases = {}
    cells = []
    for group in description["groups"]:
        mapped = Netlist(args.cones / f"{group['top']}.mapped.v")
        ports = {port: tuple(reference) for port, reference in group["ports"].items()}
        inner = {}

        def reference(connection):
            if connection[0] == "const":
                return ("const", "1" if connection[1].endswith("1") else "0")
            net = connection[1]
            if net in ports:
                return ports[net]
            if net not in inner:
                inner[net] = ("new", f"{group['module']}eco_burst_{group['top']}_net_{len(inner)}")
            return inner[net]

        # The remapped logic is taken only where it has fewer cells
        if len(mapped.instances) >= group["cells"]:
            for index, (cell, connections) in enumerate(group["original"]):
                cells.append((f"{group['module']}eco_burst_{group['top']}_{index}", cell, group["group"],
                              [(pin, (kind, value)) for pin, kind, value in connections]))
            print(f"eco_cone: {group['top']} ({group['group']}): {group['cells']} cells kept, "
                  f"remapped {len(mapped.instances)}")
            continue
        for target, source in mapped.assigns:
            if target[1] not in ports or not target[1].startswith("q"):
                fail(f"{group['top']}: assign to {target}")
            aliases[ports[target[1]]] = reference(source)
        for index, (name, (cell, pins)) in enumerate(sorted(mapped.instances.items())):
            if cell not in library or library[cell]["state"]:
                fail(f"{group['top']}: cell {cell} of {name} is no logic cell of the libraries")
            connections = [(pin, reference(pins[pin])) for pin in sorted(pins)]
            cells.append((f"{group['module']}eco_burst_{group['top']}_{index}", cell, group["group"], connections))
        print(f"eco_cone: {group['top']} ({group['group']}): {group['cells']} cells remapped to "
              f"{len(mapped.instances)}")

    def resolved(item):
        seen = set()
        while item in aliases and item not in seen:
            seen.add(item)
            item = aliases[item]
        return item

    lines = ["# Generated by scripts/eco_cone.py; edits for flow/eco_burst.tcl",
             f"# patched netlist {description['patched']}",
             f"# base netlist {description['base']}",
             "",
             "# NEW REGISTERS",
             *description["registers"],
             "",
             "# CONE CELLS"]
    for name, cell, group, connections in cells:
        words = " ".join(f"{pin} {kind} {tcl_word(value)}" for pin, (kind, value) in
                         ((pin, resolved(item)) for pin, item in connections))
        lines.append(f"eco_cell {tcl_word(name)} {cell} {tcl_word(group)} {{{words}}}")
    lines += ["", "# D INPUTS"]
    for register, kind, value in description["data"]:
        kind, value = resolved((kind, value))
        lines.append(f"eco_data {tcl_word(register)} {kind} {tcl_word(value)}")
    lines += ["", "# CLOCK PEERS"]
    for module, peers in sorted(description["clock_peers"].items()):
        lines.append(f"eco_clock_peers {tcl_word(module)} {{")
        lines += [f"  {tcl_word(peer)}" for peer in peers]
        lines.append("}")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"eco_cone: {len(description['registers']) + len(cells)} cells to add, "
          f"{len(description['registers'])} of them registers, written to {args.out}")

if __name__ == "__main__":
    main()
