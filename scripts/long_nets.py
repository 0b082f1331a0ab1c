#!/usr/bin/env python3
"""Long signal nets of a routed layout on two extractions, the flow's and sign-off's."""

import argparse
import heapq
import os
import re
import subprocess
import sys
import textwrap


class Failure(Exception):
    pass


def strip(name):
    return name.replace('\\', '')


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure('no file %s' % path)
    with open(path) as handle:
        return handle.read()


# LEF
# Pin centres and directions of every macro, in microns from the macro's origin.
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = {'size': None, 'pins': {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == 'SIZE' and pin is None:
                macro['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = {'direction': 'INPUT', 'boxes': []}
                macro['pins'][words[1]] = pin
            elif pin is not None and words[0] == 'DIRECTION':
                pin['direction'] = words[1]
            elif pin is not None and words[0] == 'RECT':
                numbers = [float(word) for word in words[1:] if re.match(r'^-?[\d.]+$', word)]
                if len(numbers) == 4:
                    pin['boxes'].append(numbers)
            elif words[0] == 'END' and len(words) == 2 and pin is not None and words[1] in macro['pins']:
                pin = None
            elif words[0] == 'END' and len(words) == 2 and words[1] in macros:
                macro = None
    for name, macro in macros.items():
        if macro['size'] is None:
            raise Failure('macro %s has no SIZE' % name)
        for pin in macro['pins'].values():
            boxes = pin.pop('boxes')
            if boxes:
                pin['centre'] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                                 (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
            else:
                pin['centre'] = (macro['size'][0] / 2, macro['size'][1] / 2)
    return macros


def place(point, size, origin, orient):
    x, y = point
    width, height = size
    moved = {
        'N': (x, y), 'S': (width - x, height - y), 'FN': (width - x, y), 'FS': (x, height - y),
        'W': (height - y, x), 'E': (y, width - x), 'FW': (y, x), 'FE': (height - y, width - x),
    }
    if orient not in moved:
        raise Failure('unknown orientation %s' % orient)
    dx, dy = moved[orient]
    return origin[0] + dx, origin[1] + dy


# DEF
def section(text, name):
    match = re.search(r'^%s \d+ ;\n(.*?)^END %s$' % (name, name), text, re.S | re.M)
    if not match:
        raise Failure('no %s section' % name)
    return [statement.strip() for statement in match.group(1).split(';') if statement.strip()]


def read_def(path, macros):
    text = read_text(path)
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    if not units:
        raise Failure('no UNITS in %s' % path)
    scale = float(units.group(1))

    cells = {}
    for statement in section(text, 'COMPONENTS'):
        match = re.match(r'-\s+(\S+)\s+(\S+)', statement)
        placed = re.search(r'\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', statement)
        if not match or not placed:
            raise Failure('unread component in %s: %s' % (path, statement[:80]))
        if match.group(2) not in macros:
            raise Failure('no LEF macro %s of %s' % (match.group(2), match.group(1)))
        cells[strip(match.group(1))] = (match.group(2), (int(placed.group(1)) / scale, int(placed.group(2)) / scale),
                                        placed.group(3))

    ports = {}
    for statement in section(text, 'PINS'):
        match = re.match(r'-\s+(\S+)', statement)
        direction = re.search(r'\+\s+DIRECTION\s+(\S+)', statement)
        placed = re.search(r'\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', statement)
        if not match or not placed:
            raise Failure('unread pin in %s: %s' % (path, statement[:80]))
        ports[strip(match.group(1))] = (direction.group(1) if direction else 'INPUT',
                                        (int(placed.group(1)) / scale, int(placed.group(2)) / scale))

    nets = {}
    for statement in section(text, 'NETS'):
        match = re.match(r'-\s+(\S+)\s*(.*)', statement, re.S)
        if not match:
            raise Failure('unread net in %s: %s' % (path, statement[:80]))
        head = match.group(2).split('+')[0]
        use = re.search(r'\+\s+USE\s+(\S+)', statement)
        rule = re.search(r'\+\s+NONDEFAULTRULE\s+(\S+)', statement)
        nets[strip(match.group(1))] = {
            'pins': [(strip(inst), pin) for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)],
            'use': use.group(1) if use else 'SIGNAL',
            'rule': rule.group(1) if rule else 'default',
        }
    return cells, ports, nets


def pin_point(cells, ports, macros, inst, pin):
    if inst == 'PIN':
        if pin not in ports:
            raise Failure('no port %s in the DEF' % pin)
        return ports[pin][1], ports[pin][0] == 'INPUT'
    if inst not in cells:
        raise Failure('no component %s in the DEF' % inst)
    master, origin, orient = cells[inst]
    macro = macros[master]
    if pin not in macro['pins']:
        raise Failure('no pin %s on %s' % (pin, master))
    lef_pin = macro['pins'][pin]
    return place(lef_pin['centre'], macro['size'], origin, orient), lef_pin['direction'] == 'OUTPUT'


def pin_name(inst, pin):
    return pin if inst == 'PIN' else '%s/%s' % (inst, pin)


# NETS
# A net's span is the half perimeter of the box around its pin centres. Its far pin is the load farthest from the
# driver by Manhattan distance. Antenna diodes are no loads.
def net_ends(name, net, cells, ports, macros):
    driver = None
    loads = []
    for inst, pin in net['pins']:
        if inst != 'PIN' and '__diode_' in cells[inst][0]:
            continue
        point, drives = pin_point(cells, ports, macros, inst, pin)
        if drives:
            if driver is not None:
                raise Failure('net %s has two drivers, %s and %s' % (name, driver[0], pin_name(inst, pin)))
            driver = (pin_name(inst, pin), point)
        else:
            loads.append((pin_name(inst, pin), point))
    if driver is None or not loads:
        return None
    points = [driver[1]] + [point for _, point in loads]
    span = max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)
    ends = [(abs(point[0] - driver[1][0]) + abs(point[1] - driver[1][1]), load) for load, point in loads]
    return driver[0], ends, span


def select_nets(nets, cells, ports, macros, distance, named_pins):
    rows = {}
    pin_nets = {}
    for name, net in nets.items():
        for inst, pin in net['pins']:
            pin_nets[pin_name(inst, pin)] = name
    for pin in named_pins:
        if strip(pin) not in pin_nets:
            raise Failure('pin %s is on no net of the DEF' % pin)
        name = pin_nets[strip(pin)]
        ends = net_ends(name, nets[name], cells, ports, macros)
        if ends is None:
            raise Failure('net %s of pin %s has no driver' % (name, pin))
        driver, loads, span = ends
        far = [length for length, load in loads if load == strip(pin)]
        if not far:
            raise Failure('pin %s is no load of net %s' % (pin, name))
        rows[name] = {'net': name, 'driver': driver, 'far': strip(pin), 'length': far[0], 'span': span,
                      'rule': nets[name]['rule'], 'named': True}
    for name, net in nets.items():
        if net['use'] != 'SIGNAL' or name in rows:
            continue
        ends = net_ends(name, net, cells, ports, macros)
        if ends is None:
            continue
        driver, loads, span = ends
        if span > distance:
            length, far = max(loads)
            rows[name] = {'net': name, 'driver': driver, 'far': far, 'length': length, 'span': span,
                          'rule': net['rule'], 'named': False}
    return list(rows.values())


# SPEF
# Only the nets asked for are read in full. Total capacitance is the D_NET figure, couplings included.
def read_spef(path, wanted):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure('no SPEF %s' % path)
    names = {}
    found = {}
    current = None
    part = None
    in_map = False

    def node(word):
        head, colon, tail = word.partition(':')
        return strip(names.get(head, head)) + colon + tail

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == '*NAME_MAP':
                in_map = True
                continue
            if in_map:
                if len(words) == 2 and words[0].startswith('*') and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                    continue
                in_map = False
            if words[0] == '*D_NET':
                if len(words) != 3:
                    raise Failure('%s:%d: unread D_NET line' % (path, number))
                name = node(words[1])
                current = None
                if name in wanted:
                    current = {'capacitance': number_of(words[2], path, number), 'edges': {}}
                    found[name] = current
                part = None
                continue
            if current is None:
                continue
            if words[0] in ('*CONN', '*CAP', '*RES'):
                part = words[0]
            elif words[0] == '*END':
                current = None
            elif part == '*RES':
                if len(words) != 4:
                    raise Failure('%s:%d: unread resistor' % (path, number))
                first, second, ohms = node(words[1]), node(words[2]), number_of(words[3], path, number)
                current['edges'].setdefault(first, []).append((second, ohms))
                current['edges'].setdefault(second, []).append((first, ohms))
            elif part == '*CAP':
                if len(words) not in (3, 4):
                    raise Failure('%s:%d: unread capacitor' % (path, number))
            elif part != '*CONN' and not words[0].startswith('*'):
                raise Failure('%s:%d: unread line in net' % (path, number))
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise Failure('%d nets are not in %s, the first %s' % (len(missing), path, missing[0]))
    return found


def number_of(word, path, number):
    try:
        return float(word)
    except ValueError:
        raise Failure('%s:%d: %s is no number' % (path, number, word))


def path_resistance(edges, start, end):
    best = {start: 0.0}
    queue = [(0.0, start)]
    while queue:
        ohms, here = heapq.heappop(queue)
        if here == end:
            return ohms
        if ohms > best.get(here, float('inf')):
            continue
        for there, step in edges.get(here, []):
            if ohms + step < best.get(there, float('inf')):
                best[there] = ohms + step
                heapq.heappush(queue, (ohms + step, there))
    return None


def spef_node(pin):
    return pin.replace('/', ':') if '/' in pin else pin


# SLEWS
# One sta session per SPEF at the slow corner, with the layout's functional constraints.
STA_SCRIPT = r'''
foreach library $liberty_files { read_liberty $library }
read_verilog $netlist
link_design $top
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
set handle [open $pin_file]
set pins [split [string trim [read $handle]] \n]
close $handle
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
puts "annotation [regsub -all {\n} $text { | }]"
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "nopin $name"
    continue
  }
  puts "slew $name [get_property $pin slew_max]"
}
'''


def far_end_slews(args, key, spef, pins, work):
    pin_file = os.path.join(work, key + '.pins')
    with open(pin_file, 'w') as handle:
        handle.write('\n'.join(pins) + '\n')
    settings = [
        'set liberty_files {%s}' % ' '.join('{%s}' % path for path in [args.liberty] + args.macro_liberty),
        'set netlist {%s}' % args.netlist,
        'set top {%s}' % args.top,
        'set sdc {%s}' % args.sdc,
        'set spef {%s}' % spef,
        'set pin_file {%s}' % pin_file,
    ]
    script = os.path.join(work, key + '.tcl')
    with open(script, 'w') as handle:
        handle.write('\n'.join(settings) + STA_SCRIPT)
    try:
        return subprocess.Popen([args.sta, '-no_init', '-no_splash', '-exit', script], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        raise Failure('cannot run %s: %s' % (args.sta, error))


def collect_slews(process, spef, pins, log):
    output, _ = process.communicate()
    with open(log, 'w') as handle:
        handle.write(output)
    if process.returncode != 0:
        raise Failure('sta ended with %d on %s (log %s)' % (process.returncode, spef, log))
    slews = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == 'slew':
            try:
                slews[words[1]] = float(words[2])
            except ValueError:
                raise Failure('no slew at %s on %s: %s' % (words[1], spef, words[2]))
        elif len(words) == 2 and words[0] == 'nopin':
            raise Failure('sta finds no pin %s (log %s)' % (words[1], log))
    missing = [pin for pin in pins if pin not in slews]
    if missing:
        raise Failure('sta gave no slew at %d pins on %s, the first %s (log %s)' % (len(missing), spef, missing[0], log))
    annotation = [line for line in output.splitlines() if line.startswith('annotation ')]
    if len(annotation) != 1:
        raise Failure('sta gave no parasitic annotation report on %s (log %s)' % (spef, log))
    return slews, annotation[0]


def unannotated(annotation, drivers):
    listed = set(strip(word) for word in annotation.replace('|', ' ').split())
    return [driver for driver in drivers if strip(driver) in listed]


# TABLE
def table(rows, slew_limit):
    header = ['Net', 'Far pin', 'Span (um)', 'Far (um)', 'Rule', 'R flow (ohm)', 'R sign-off (ohm)', 'C flow (pF)',
              'C sign-off (pF)', 'Slew flow (ns)', 'Slew sign-off (ns)']
    body = []
    for row in rows:
        body.append([
            '``%s``' % row['net'], '``%s``' % row['far'], '%.1f' % row['span'], '%.1f' % row['length'], row['rule'],
            '%.0f' % row['flow']['ohms'], '%.0f' % row['signoff']['ohms'],
            '%.4f' % row['flow']['capacitance'], '%.4f' % row['signoff']['capacitance'],
            '%.3f%s' % (row['flow']['slew'], ' *' if row['flow']['slew'] > slew_limit else ''),
            '%.3f%s' % (row['signoff']['slew'], ' *' if row['signoff']['slew'] > slew_limit else ''),
        ])
    widths = [max(len(line[index]) for line in [header] + body) for index in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return '\n'.join(lines)


def measure(args, rows, runs, work):
    wanted = set(row['net'] for row in rows)
    far_pins = sorted(set(row['far'] for row in rows))
    for key, spef in (('flow', args.flow_spef), ('signoff', args.signoff_spef)):
        parasitics = read_spef(spef, wanted)
        slews, annotation = collect_slews(runs[key], spef, far_pins, os.path.join(work, key + '.log'))
        missing = unannotated(annotation, [row['driver'] for row in rows])
        if missing:
            raise Failure('sta left %d listed drivers without parasitics of %s, the first %s' %
                          (len(missing), spef, missing[0]))
        for row in rows:
            net = parasitics[row['net']]
            ohms = path_resistance(net['edges'], spef_node(row['driver']), spef_node(row['far']))
            if ohms is None:
                raise Failure('no resistive path from %s to %s in net %s of %s' %
                              (row['driver'], row['far'], row['net'], spef))
            row[key] = {'ohms': ohms, 'capacitance': net['capacitance'], 'slew': slews[row['far']]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', default='bayadere')
    parser.add_argument('--lef', action='append', required=True, help='cell and macro LEF files')
    parser.add_argument('--flow-spef', required=True)
    parser.add_argument('--signoff-spef', required=True)
    parser.add_argument('--liberty', required=True, help='cell Liberty at ss_100C_1v60')
    parser.add_argument('--macro-liberty', action='append', default=[])
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--pin', action='append', default=[], help='a load pin listed whatever its distance')
    parser.add_argument('--distance', type=float, default=700.0, help='least span of a listed net, um')
    parser.add_argument('--slew-limit', type=float, default=0.5)
    parser.add_argument('--sta', default='sta')
    parser.add_argument('--title', default='Long nets')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.netlist, args.flow_spef, args.signoff_spef, args.liberty, args.sdc] + \
            args.lef + args.macro_liberty:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise Failure('no file %s' % path)

    macros = read_lef(args.lef)
    cells, ports, nets = read_def(args.def_file, macros)
    rows = select_nets(nets, cells, ports, macros, args.distance, args.pin)
    rows.sort(key=lambda row: (not row['named'], -row['span']))

    # Both sta sessions run while the SPEF files are read here
    work = os.path.splitext(os.path.abspath(args.out))[0] + '_sta'
    os.makedirs(work, exist_ok=True)
    far_pins = sorted(set(row['far'] for row in rows))
    runs = {}
    try:
        for key, spef in (('flow', args.flow_spef), ('signoff', args.signoff_spef)):
            runs[key] = far_end_slews(args, key, spef, far_pins, work)
        measure(args, rows, runs, work)
    finally:
        for process in runs.values():
            if process.poll() is None:
                process.kill()
                process.wait()

    over = {key: [row for row in rows if row[key]['slew'] > args.slew_limit] for key in ('flow', 'signoff')}
    worst = {key: max(rows, key=lambda row: row[key]['slew']) for key in ('flow', 'signoff')}
    long_count = sum(1 for row in rows if row['span'] > args.distance)
    summary = ('long_nets: %d nets over %.0f um and %d named pins; far-end slew at ss over %.2f ns: flow %d, '
               'sign-off %d; worst flow %.3f ns at %s, worst sign-off %.3f ns at %s' %
               (long_count, args.distance, len(args.pin), args.slew_limit, len(over['flow']), len(over['signoff']),
                worst['flow']['flow']['slew'], worst['flow']['far'], worst['signoff']['signoff']['slew'],
                worst['signoff']['far']))

    sources = 'Layout ``%s``, flow SPEF ``%s``, sign-off SPEF ``%s``.' % (args.def_file, args.flow_spef,
                                                                        args.signoff_spef)
    method = ('A signal net is listed when its span, the half perimeter of the box around its pin centres, is over '
              '%.0f um. Its far pin is the load farthest from the driver (Manhattan distance, antenna diodes left '
              'out), or the named pin. R is the resistance from the driver to the far pin along the extracted wire, '
              'C the net\'s total capacitance with couplings, and the slew the worse edge at the far pin at '
              'ss_100C_1v60. A star marks a slew over %.2f ns. The named pins come first.'
              % (args.distance, args.slew_limit))
    text = [args.title, '=' * len(args.title), '', textwrap.fill(sources, 110), '', textwrap.fill(method, 110), '',
            table(rows, args.slew_limit), '', summary, '']
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(text))
    print(table(rows, args.slew_limit))
    print(summary)


if __name__ == '__main__':
    try:
        main()
    except Failure as failure:
        print('long_nets: FAIL: %s' % failure, file=sys.stderr)
        sys.exit(1)
