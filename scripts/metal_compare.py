#!/usr/bin/env python3
"""Compare a metal-only revision's DEF with the DEF that it was made from.

Every component must keep its name (or take a listed new name), master, status, place and orientation, fill
included. Every net must have the connections that the edit list gives it, and a net whose pins did not change
must keep its wiring exactly, unless the edit list or the layout stage's list of released nets names it. The changed nets may route on met1 to met4 alone, with the vias between them.
Everything outside the components and nets, from the rows to the power grid, must be unchanged line for line.
Any difference, and any DEF line that is not understood, fails the comparison.
"""
import argparse
import json
import sys

# Vias that a changed net may use: the kit's cuts from li1 to met4, in any of their variants
SIGNAL_VIAS = ("L1M1_", "M1M2_", "M2M3_", "M3M4_")
SIGNAL_LAYERS = {"li1", "met1", "met2", "met3", "met4"}


def plain(name):
    return name.replace("\\", "")


def fail(message):
    sys.exit(f"metal_compare: {message}")


def read_def(path):
    """The lines outside COMPONENTS and NETS, the components and the nets of a DEF file."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    other = []
    sections = {"COMPONENTS": [], "NETS": []}
    section = None
    for line in lines:
        words = line.split()
        if section is None and words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
            sections[section].append(line)
            continue
        if section is not None and words[:2] == ["END", section]:
            section = None
            continue
        if section is None:
            other.append(line)
        else:
            sections[section].append(line)
    if section is not None:
        fail(f"{path}: no END {section}")
    components = {}
    for tokens in statements(path, "COMPONENTS", sections["COMPONENTS"]):
        if len(tokens) < 3 or tokens[0] != "-":
            fail(f"{path}: unread component {' '.join(tokens[:6])}")
        name = plain(tokens[1])
        if name in components:
            fail(f"{path}: component {name} twice")
        components[name] = (tokens[2], tokens[3:])
    nets = {}
    for tokens in statements(path, "NETS", sections["NETS"]):
        if len(tokens) < 2 or tokens[0] != "-":
            fail(f"{path}: unread net {' '.join(tokens[:6])}")
        name = plain(tokens[1])
        pins = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                fail(f"{path}: unread connection in net {name}")
            pins.append((plain(tokens[index + 1]), tokens[index + 2]))
            index += 4
        if index < len(tokens) and tokens[index] != "+":
            fail(f"{path}: unread net {name} at '{tokens[index]}'")
        if name in nets:
            fail(f"{path}: net {name} twice")
        nets[name] = (pins, tokens[index:])
    if not components or not nets:
        fail(f"{path}: no components or no nets")
    return other, components, nets


def statements(path, section, lines):
    """The statements of a section as token lists, each from its dash to its semicolon."""
    if not lines:
        fail(f"{path}: no {section} section")
    header = lines[0].split()[1:]
    if len(header) != 2 or header[1] != ";":
        fail(f"{path}: unread {section} count line '{lines[0]}'")
    current = None
    found = []
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] != "-":
                fail(f"{path}: unread {section} line '{line.strip()}'")
            current = []
        current.extend(words)
        if current[-1] == ";":
            found.append(current[:-1])
            current = None
    if current is not None:
        fail(f"{path}: a {section} statement has no end")
    if len(found) != int(header[0]):
        fail(f"{path}: {section} count {header[0]} but {len(found)} statements")
    return found


def routing_vias(tokens):
    """Layers and via names of a net's routing, as written after ROUTED and NEW."""
    layers = set()
    vias = set()
    for index, token in enumerate(tokens):
        if token in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens):
            layers.add(tokens[index + 1])
        elif token == ")" and index + 1 < len(tokens) and tokens[index + 1] not in ("(", "NEW", "+", "RECT", "VIRTUAL",
                                                                                 "MASK"):
            vias.add(tokens[index + 1])
    return layers, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the revision that the change starts from")
    parser.add_argument("--final", required=True, help="DEF of the changed revision")
    parser.add_argument("--edits", required=True, help="edit list (JSON)")
    parser.add_argument("--changed", help="file to write the changed nets to, one a line")
    parser.add_argument("--released", help="file of held nets that the stage routed again, one a line")
    args = parser.parse_args()

    try:
        with open(args.edits) as handle:
            edits = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.edits}: {error}")
    for key in ("nets", "renames", "connections"):
        if not isinstance(edits.get(key), list):
            fail(f"{args.edits} has no list '{key}'")
    rerouted = [entry if isinstance(entry, str) else entry[0] for entry in edits.get("reroute", [])]
    if args.released:
        try:
            with open(args.released) as handle:
                rerouted += handle.read().split()
        except OSError as error:
            fail(f"cannot read {args.released}: {error}")

    start_other, start_cells, start_nets = read_def(args.start)
    final_other, final_cells, final_nets = read_def(args.final)
    faults = []

    # COMPONENTS
    renames = {}
    for old, new in edits["renames"]:
        if old not in start_cells:
            faults.append(f"renamed cell {old} is not in the start DEF")
        renames[old] = new
    for name, (master, rest) in start_cells.items():
        new = renames.get(name, name)
        if new not in final_cells:
            faults.append(f"cell {name} missing" + (f" as {new}" if new != name else ""))
            continue
        final_master, final_rest = final_cells[new]
        if final_master != master:
            faults.append(f"cell {new} changed from {master} to {final_master}")
        if final_rest != rest:
            faults.append(f"cell {new} changed from '{' '.join(rest)}' to '{' '.join(final_rest)}'")
    expected_names = {renames.get(name, name) for name in start_cells}
    for name in sorted(set(final_cells) - expected_names):
        faults.append(f"cell {name} added ({final_cells[name][0]})")

    # CONNECTIONS
    # The start's connections with the edit list applied, pin by pin, then renamed
    expected = {name: list(pins) for name, (pins, rest) in start_nets.items()}
    pin_net = {}
    for name, pins in expected.items():
        for pin in pins:
            pin_net[pin] = name
    changed = set(rerouted)
    for name in edits["nets"]:
        if name in expected:
            faults.append(f"new net {name} is already in the start DEF")
        expected[name] = []
        changed.add(name)
    for inst, pin_name, net in edits["connections"]:
        pin = (inst, pin_name)
        if net not in expected:
            faults.append(f"connection of {inst}/{pin_name} to {net}, which is neither in the start DEF nor new")
            continue
        old = pin_net.get(pin)
        if old is not None:
            expected[old].remove(pin)
            changed.add(old)
        expected[net].append(pin)
        pin_net[pin] = net
        changed.add(net)

    def renamed(pins):
        return sorted((renames.get(inst, inst), pin_name) for inst, pin_name in pins)

    for name, pins in expected.items():
        if name not in final_nets:
            faults.append(f"net {name} missing")
            continue
        if renamed(pins) != sorted(final_nets[name][0]):
            faults.append(f"net {name} has other connections than the edit list gives")
    for name in sorted(set(final_nets) - set(expected)):
        faults.append(f"net {name} added but not in the edit list")

    # WIRING
    held = 0
    for name, (pins, rest) in start_nets.items():
        if name in changed or name not in final_nets:
            continue
        held += 1
        if final_nets[name][1] != rest:
            faults.append(f"wiring of held net {name} changed")
    wire_layers = set()
    for name in sorted(changed):
        if name not in final_nets:
            continue
        layers, vias = routing_vias(final_nets[name][1])
        wire_layers |= layers
        for layer in sorted(layers - SIGNAL_LAYERS):
            faults.append(f"changed net {name} has wire on {layer}")
        for via in sorted(vias):
            if not via.startswith(SIGNAL_VIAS):
                faults.append(f"changed net {name} uses via {via}")

    # OTHER SECTIONS
    if start_other != final_other:
        count = sum(1 for a, b in zip(start_other, final_other) if a != b) + abs(len(start_other) - len(final_other))
        first = next((a, b) for a, b in zip(start_other + [""], final_other + [""]) if a != b)
        faults.append(f"{count} lines outside the components and nets differ, first '{first[0][:80]}'"
                      f" against '{first[1][:80]}'")

    if args.changed:
        with open(args.changed, "w") as handle:
            handle.write("".join(f"{name}\n" for name in sorted(changed)))

    print(f"metal_compare: {len(start_cells)} cells in the start DEF, {len(final_cells)} in the final,"
          f" {len(renames)} renamed")
    print(f"metal_compare: {len(changed)} changed nets on {' '.join(sorted(wire_layers)) or 'no layer'},"
          f" {held} held nets, {len(edits['connections'])} connections")
    for fault in faults[:50]:
        print(f"metal_compare: FAULT {fault}")
    if len(faults) > 50:
        print(f"metal_compare: and {len(faults) - 50} more faults")
    print(f"metal_compare: {'FAIL' if faults else 'PASS'}, {len(faults)} differences")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
