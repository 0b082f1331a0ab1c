import collections
import re

OUTPUT_PINS = {"COUT", "COUT_N", "GCLK", "HI", "LO", "Q", "Q_N", "SUM", "X", "Y", "Z", "dout0", "dout1"}
FLOP_CELL = re.compile(r"__(sdf|df|edf|sedf)")
GATE_CELL = re.compile(r"__(sdlclkp|dlclkp)_")
MACRO_CELL = re.compile(r"sky130_sram_")
REPEATER_CELL = re.compile(r"__(buf|clkbuf|inv|clkinv|bufinv|bufbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$")


class NetlistError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.path = path
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)

        # PORTS
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
            for name in (plain(part) for part in names.split(",")):
                if width:
                    high, low = (int(bound) for bound in re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction

        # CELLS
        body = re.findall(r"\n\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S)
        if not body:
            raise NetlistError(f"{path}: no cells read")
        for cell, name, pins in body:
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\(((?:[^(){}]|\{[^{}]*\})*)\)", pins):
                value = value.strip()
                nets = value[1:-1].split(",") if value.startswith("{") else [value]
                connections[pin] = [plain(net) for net in nets if plain(net)]
            name = plain(name)
            self.cells[name] = (cell, connections)
            for pin, nets in connections.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        if net in self.driver:
                            raise NetlistError(f"{path}: net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def outputs(self, name):
        return [net for pin, nets in self.cells[name][1].items() if pin in OUTPUT_PINS for net in nets]

    def inputs(self, name):
        return [net for pin, nets in self.cells[name][1].items() if pin not in OUTPUT_PINS for net in nets]

    # The timer carries a clock through every combinational arc and through a clock gate's CLK to GCLK, and stops
    # at registers and macros. A cell whose output carries a clock is a clock cell.
    def clock_cells(self, ports):
        nets = set()
        queue = collections.deque(port for port in ports if port in self.ports)
        if not queue:
            raise NetlistError(f"{self.path}: none of the clock ports {', '.join(ports)}")
        while queue:
            net = queue.popleft()
            if net in nets:
                continue
            nets.add(net)
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name][0]
                if FLOP_CELL.search(cell) or MACRO_CELL.search(cell):
                    continue
                if GATE_CELL.search(cell) and pin != "CLK":
                    continue
                queue.extend(self.outputs(name))
        return {self.driver[net][0] for net in nets if net in self.driver}

    # BUFFER CHAINS
    def source(self, net, through):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net not in self.driver:
                return ("port", net) if self.ports.get(net) == "input" else ("open", net)
            name = self.driver[net][0]
            if not through(name):
                return ("cell", name)
            net = self.inputs(name)[0]
        raise NetlistError(f"{self.path}: buffer loop through {net}")

    def sinks(self, net, through):
        ends = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output":
                ends.append(("port", net))
            for name, pin in self.loads.get(net, []):
                if through(name):
                    stack.extend(self.outputs(name))
                else:
                    ends.append(("cell", name))
        return ends
