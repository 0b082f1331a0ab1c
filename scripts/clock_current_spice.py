#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description='Transistor-level current of one clock stage on its extracted net')
parser.add_argument('--spef', required=True)
parser.add_argument('--net', required=True)
parser.add_argument('--corner', required=True, help='model section of the kit, such as ff or ss')
parser.add_argument('--supply', type=float, required=True, help='V')
parser.add_argument('--temperature', type=float, required=True, help='degrees C')
parser.add_argument('--input-slews', type=float, nargs=2, required=True, metavar=('RISE', 'FALL'),
                    help="the timer's 20-80%% slews at the driver's input, ns")
parser.add_argument('--period', type=float, default=10.0, help='ns')
parser.add_argument('--sink-load', type=float, default=0.04, help="load on each sink's output, pF")
parser.add_argument('--out', required=True, help='folder for the deck and the simulator log')
args = parser.parse_args()


def fail(message):
    sys.exit(f'clock_current_spice: FAIL: {message}')


# EXTRACTED NET
names = {}
net_lines = []
with open(args.spef) as spef:
    section = None
    for line in spef:
        if line.startswith('*NAME_MAP'):
            section = 'map'
            continue
        if section == 'map':
            match = re.match(r'^\*(\d+) (\S+)$', line)
            if match:
                names[match.group(1)] = match.group(2)
                continue
            if line.strip():
                section = None
        if line.startswith('*D_NET') and names.get(line.split()[1].lstrip('*')) == args.net:
            section = 'net'
        if section == 'net':
            net_lines.append(line)
            if line.startswith('*END'):
                break
if not net_lines or not net_lines[-1].startswith('*END'):
    fail(f'no whole net {args.net} in {args.spef}')


def node(token):
    instance, _, pin = token.lstrip('*').partition(':')
    return 'n_' + re.sub(r'\W', '_', f'{names.get(instance, instance)}_{pin}')


driver = None
sinks = []
resistors = []
capacitors = []
part = None
for line in net_lines[1:]:
    fields = line.split()
    if not fields:
        continue
    if fields[0] in ('*CONN', '*CAP', '*RES', '*END'):
        part = fields[0]
    elif part == '*CONN' and fields[0] == '*P':
        fail(f'{args.net} connects to the port {fields[1]}, which has no cell to simulate')
    elif part == '*CONN' and fields[0] == '*I' and len(fields) == 5 and fields[3] == '*D':
        if fields[2] == 'O':
            driver = (node(fields[1]), fields[4])
        else:
            sinks.append((node(fields[1]), fields[4]))
    elif part == '*CAP' and len(fields) in (3, 4):
        # A coupling capacitance is taken to ground, as if the neighbour were quiet
        capacitors.append((node(fields[1]), float(fields[-1])))
    elif part == '*RES' and len(fields) == 4:
        resistors.append((node(fields[1]), node(fields[2]), float(fields[3])))
    else:
        fail(f'unparsed line of {args.net}: {line.strip()}')
if driver is None or not sinks or not resistors:
    fail(f'{args.net} has no driver, sink or resistor')

# DECK
# The input ramps run from rail to rail over the 20-80% slew divided by 0.6, falling first, so
# that the driver's output rises first.
kit = os.path.join(os.environ['PDK_ROOT'], 'sky130A')
rise_ramp, fall_ramp = (slew / 0.6 for slew in args.input_slews)
half = args.period / 2
points = [f'0 {args.supply}']
for cycle in range(3):
    edge = 1.0 + cycle * args.period
    points += [f'{edge:.4f}n {args.supply}', f'{edge + fall_ramp:.4f}n 0',
               f'{edge + half:.4f}n 0', f'{edge + half + rise_ramp:.4f}n {args.supply}']
start = 1.0 + 2 * args.period
stop = start + args.period
low = 0.2 * args.supply
high = 0.8 * args.supply

deck = [f'* {args.net} driven by {driver[1]} at {args.corner}, {args.supply} V, {args.temperature} C',
        f'.lib {kit}/libs.tech/combined/sky130.lib.spice {args.corner}',
        f'.include {kit}/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice',
        '.option scale=1e-6',
        f'.temp {args.temperature}',
        f'vdd vpwr 0 {args.supply}',
        'vin source 0 pwl(' + ' '.join(points) + ')',
        'rin source a 100',
        f'xdriver a 0 0 vpwr vpwr y {driver[1]}',
        f'vsense y {driver[0]} 0']
deck += [f'r{index} {a} {b} {value}' for index, (a, b, value) in enumerate(resistors)]
deck += [f'c{index} {a} 0 {value}p' for index, (a, value) in enumerate(capacitors) if value > 0]
for index, (pin, cell) in enumerate(sinks):
    deck += [f'xsink{index} {pin} 0 0 vpwr vpwr out{index} {cell}', f'cout{index} out{index} 0 {args.sink_load}p']

# The input resistor and the 1 ps step limit keep the solver from stalling at an input edge, as it
# did on some nets without them
deck += [f'.tran 1p {stop}n 0 1p',
         f'.meas tran irms RMS i(vsense) from={start}n to={stop}n',
         f'.meas tran iaverage AVG i(vsense) from={start}n to={stop}n',
         f'.meas tran imax MAX i(vsense) from={start}n to={stop}n',
         f'.meas tran imin MIN i(vsense) from={start}n to={stop}n',
         f'.meas tran trise TRIG v(y) VAL={low} RISE=3 TARG v(y) VAL={high} RISE=3',
         f'.meas tran tfall TRIG v(y) VAL={high} FALL=3 TARG v(y) VAL={low} FALL=3',
         '.end']

# RUN
os.makedirs(args.out, exist_ok=True)
stem = os.path.join(args.out, f'{args.net}_{args.corner}')
with open(stem + '.sp', 'w') as deck_file:
    deck_file.write('\n'.join(deck) + '\n')
# The simulator writes its model checks into the working folder
result = subprocess.run(['ngspice', '-b', os.path.abspath(stem + '.sp')], capture_output=True, text=True,
                        cwd=args.out)
with open(stem + '.log', 'w') as log:
    log.write(result.stdout + result.stderr)
found = {}
for line in result.stdout.splitlines():
    match = re.match(r'^(irms|iaverage|imax|imin|trise|tfall)\s*=\s*(\S+)', line)
    if match:
        found[match.group(1)] = float(match.group(2))
if result.returncode != 0 or len(found) != 6:
    fail(f'the simulator gave no result, see {stem}.log')

wire = sum(value for _, value in capacitors)
print(f'{args.net} ({driver[1]}) at {args.corner}, {args.supply:.2f} V, {args.temperature:g} C: wire {wire:.4f} pF, '
      f'{len(sinks)} sinks')
print(f'  I_rms {found["irms"] * 1e3:.3f} mA, peaks {found["imax"] * 1e3:.2f} and {-found["imin"] * 1e3:.2f} mA, '
      f'average {found["iaverage"] * 1e3:.4f} mA')
print(f'  driver output slews {found["trise"] * 1e9:.3f} rise and {found["tfall"] * 1e9:.3f} fall ns (20-80%)')
