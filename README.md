# Bayadere-MCP

Bayadere-MCP is the speckle-tracking persistence engine of a handheld cardiac
ultrasound processor. It measures the tissue motion between each envelope
frame (128 lines by up to 512 samples) and the previous blended frame with a
SAD search over 153 candidates per 8x8 tile, refines it to quarter samples,
takes a 3x3 vector median, warps the previous frame along it and blends the
two with a weight chosen by the match quality. The block is flat in sky130hd
with ten sky130 SRAMs and runs at 83.33 MHz at ss_100C_1v60.

![Routed layout](doc/images/layout.png)

## Status

The base revision is signed off: the whole sign-off run S2 on commit
a116af1 ended in SIGNOFF PASS (29 checks passed, 5 not applicable), and the
project's own checks on the same layout passed. The design is flat, so there
is one sign-off level (`bayadere`), and flat timing across a hierarchy does
not apply. The RTL is frozen (see *RTL freeze* in the specification). The
planned functional change for 8-beat prior bursts is not made yet. The SRAMs
have typical views only, so every slack that ends at a macro pin, the power
and the IR drop are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, ss_100C_1v60, 5% OCV | >= 0 ns | +0.766 ns | S2 |
| Hold, func, ff_n40C_1v95 / ss_100C_1v60 | >= 0 ns | +0.091 / +0.432 ns | S2 |
| Setup and hold, shift, 40 ns | >= 0 ns | +15.299 / +0.091 ns | S2 |
| Insertion delay, macro clock pins included | <= 3.5 ns | clk 3.318 ns, axil_clk 3.351 ns (estimated wires) | S2, own clock report |
| Skew, macro clock pins included | <= 0.6 ns | clk 0.248 ns, axil_clk 0.006 ns | S2, own clock report |
| Clock latency and skew at registers (extracted) | | 3.240 ns, 0.365 ns | S2 |
| Static IR drop per rail | <= 2% | 0.42% (7.6 mV), estimate | S2 |
| Power, workload at 83.33 MHz | | 144.3 mW, estimate | S2 |
| Frame time, 512 rows, sustained | <= 310,000 cycles | 303,628 cycles | S2, `test=workload` |
| Cells | about 37,000 | 26,360 synthesized, 40,855 placed without fill and taps | S2 |
| Utilization of the free area | 45% | 44.9% | S2, own floorplan check |
| Outline | 1.4:1 | 2,207.08 x 1,577.60 um die, 1.399:1 | S2 |
| Router and DRC violations, LVS, antennas | 0, match, 0 | 0, match, 0 | S2 |
| Coverage, lines and branches | >= 90% | 100% / 99.6% | S2 |
| Mutants, all and control | >= 85% / 70% | 96.7% / 100% | S2 |
| Scan chains shifted | 8 | 8 of 8 (245 and 7 x 940 or 941 flops) | S2, own scan shift |

## Open items and known weaknesses

* `make handoff` writes the hand-off views of the signed-off layout (GDS,
  netlist, abstract LEF, timing models at ss_100C_1v60, tt_025C_1v80 and
  ff_n40C_1v95, SPEF at maximum, minimum and nominal RC, and SDC by mode).
  The models rest on the SRAMs' typical view and have not been compared with
  flat timing, and their constraints refer to an inner clock pin as the mean
  arrival.
* The functional change for 8-beat prior bursts, with its own sign-off
  configuration, is not made yet.
* One mutant survives: the lost reset of the sequencer's restart flag. The
  flag clears itself in the first cycle of any legal reset, so no test within
  the interface's reset rules can show it.
* The strip slot checker (design review O1 and O2) reaches inside the design,
  which the sign-off bench may not, so it runs in its own build (``make
  slot-check``, in CI) and not in the sign-off command's bench, gate
  simulation or mutants.
* The simulator's own runs of the bench (``make bench``) fail in the resets
  run: from its four-state random start, the RTL assertions fire before the
  reset has acted. The sign-off bench and ``make slot-check`` pass there.
* The own clock report times the final database on estimated wires; the
  sign-off run's extracted figures count registers only.
* The IR drop is fed at both ends of every met5 strap, with ideal supplies.

## Documents

The documents are in `doc/`, the run records in `runs/`.

* *Bayadere-MCP specification*: function, schedule, memories, clocks and
  resets, unit interfaces, floorplan and clocking, cell count, RTL freeze.
* *Bayadere-MCP interface*: ports, registers and every access rule.
* *Bayadere-MCP integration notes*: what chip integration needs to know.
* *Design review*: review findings, their fixes and the tests that cover them.
* *Runs*: the run table and a record of each run that decided something. The
  main figures of the last whole sign-off run are kept in `runs/signoff.csv`.

## Building and testing

The test command is

    make ci

It runs the model tests, the sign-off checks that need only the sources
(lock, design, bench, coverage, mutants), the four-state reset check, the
layout flow through placement, the floorplan and scan target check, the scan
shift simulation through all eight chains, the equivalence proof of the
placed netlist and the early sign-off of the placed design. `.ci/run` calls
it from a clean clone.

`make finish` builds the whole layout to GDS, `make signoff` runs the own
checks and the full sign-off on it, and `make handoff` writes the views for
chip integration. Each stage saves a database under `build/` and reruns only
when the content of its inputs changes.

The project needs the PDK in `$PDK_ROOT` (sky130A with sky130_fd_sc_hd and
sky130_sram_macros), OpenROAD and KLayout for pictures and the GDS merge,
Python 3 with NumPy and pytest, and the machine's `signoff` command, which
is the project's sign-off. Synthesis, layout, simulation and equivalence run
in the team's tools, which `tools/` names together with their versions and
the step each one runs (`tools/README.rst`).
