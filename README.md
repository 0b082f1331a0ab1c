# Bayadere-MCP

Bayadere-MCP is the speckle-tracking persistence engine of a handheld cardiac
ultrasound processor. It measures the tissue motion between each envelope
frame (128 lines by up to 512 samples) and the previous blended frame with a
SAD search over 153 candidates per 8x8 tile, refines it to quarter samples,
takes a 3x3 vector median, warps the previous frame along it and blends the
two with a weight chosen by the match quality. The block is flat in sky130hd
with ten sky130 SRAMs and runs at 83.33 MHz at ss_100C_1v60.

![Routed layout of the base revision](doc/images/layout.png)

## Status

Release 1.0: both revisions are signed off and handed off, with figures from
commit f20c5ff. `make signoff` in a clean checkout built the base revision
and the ECO revision, ran the project's own checks on both layouts and the
sign-off command on both configurations: SIGNOFF PASS for the base (run S4,
29 checks) and for the ECO revision (run E6, 30 checks), each within 2% of
its record. The checkout was of commit 72089aa; its make stopped at the ECO
revision's clock report on a Makefile fault, which f20c5ff fixes, and the
same build went on at f20c5ff without a layout input changing (run record
*S4 and E6*). The release runs on the same layouts, `signoff
run signoff/bayadere.toml --release` (run V2) and `signoff run
signoff/bayadere_eco.toml --release` (run V3), both ended in SIGNOFF PASS
with nothing open. The design is flat, so there is one sign-off level
(`bayadere`), and flat timing across a hierarchy does not apply. The RTL is
frozen (see *RTL freeze* in the specification), and the ECO revision is the
base's routed layout with the 8-beat prior burst ECO (the specification,
*ECO revision: 8-beat prior bursts*) written in by a scripted stage. The
SRAMs have typical views only, so every slack that ends at a macro pin, the
power and the IR drop are estimates.

| Target | Limit | Base revision | ECO revision |
|---|---|---|---|
| Sign-off, whole run / release run | SIGNOFF PASS | PASS (S4) / PASS (V2) | PASS (E6) / PASS (V3) |
| Setup, func, ss_100C_1v60, 5% OCV | >= 0 ns | +0.796 ns | +0.792 ns |
| Hold, func, ff_n40C_1v95 / ss_100C_1v60 | >= 0 ns | +0.096 / +0.357 ns | +0.096 / +0.357 ns |
| Setup and hold, shift, 40 ns | >= 0 ns | +15.321 / +0.097 ns | +15.322 / +0.096 ns |
| Insertion delay, macro clock pins included, extracted, ss (own clock report) | <= 3.5 ns | clk 3.411 ns, axil_clk 3.078 ns | clk 3.412 ns, axil_clk 3.078 ns |
| Skew, macro clock pins included, extracted, ss (own clock report) | <= 0.6 ns | clk 0.452 ns, axil_clk 0.025 ns | clk 0.452 ns, axil_clk 0.025 ns |
| Static IR drop per rail | <= 2% | 0.42% (7.6 mV), estimate | 0.42% (7.5 mV), estimate |
| Power, workload at 83.33 MHz | | 143.9 mW, estimate | 143.9 mW, estimate |
| Frame time, 512 rows, sustained | <= 310,000 cycles | 303,628 cycles | 303,628 cycles |
| Cells | about 37,000 | 26,360 synthesized, 40,916 placed | 26,585 synthesized, 41,023 placed |
| ECO cells added / moved | <= 150 / 300 | | 137 / 36 (32 removed, 57 resized) |
| Clock tree, macros, pins, pin order, outline | frozen in the ECO | | kept (frozen check; own floorplan check) |
| Utilization of the free area (own floorplan check) | 45% | 44.6% | 44.7% |
| Outline, frozen at RTL freeze | die <= 3,482,000 um2 | 2,207.08 x 1,577.60 um, 3,481,889 um2 | same |
| Router and DRC violations, LVS, antennas | 0, match, 0 | 0, match, 0 | 0, match, 0 |
| Equivalence | proved | placed netlist = RTL; equiv check | routed netlist = patched RTL resynthesized; equiv check |
| Coverage, lines and branches | >= 90% | 100% / 99.6% | 100% / 99.6% |
| Mutants, all and control | >= 85% / 70% | 96.7% / 100% | 96.7% / 100% |
| Scan chains shifted (own scan shift) | 8 | 8 of 8 (245 and 7 x 940 or 941 flops) | 8 of 8 (chain 2 with 957 flops) |
| Timing models against flat timing (own hand-off check) | <= 25 ps or 2% | 5.2 ps largest | 5.2 ps largest |

The ECO added 137 cells (17 flip-flops on existing clock leaves and chain 2,
the cones of the changed registers, repair buffers and antenna cells) and
moved 36, in the west half of the block around the prior strip's write
control and the port-1 enables of banks 0 to 3. The picture below shows the part of the ECO revision's layout around
them, with wires and the unchanged cells left out: added cells in green,
moved cells in yellow and resized cells in cyan. It is made by `make
eco-picture` (run E6's layout) and copied to `doc/images`.

![ECO revision around its changed cells](doc/images/eco_layout.png)

## Open items and known weaknesses

* One mutant survives in both revisions: the lost reset of the sequencer's
  restart flag. The flag clears itself in the first cycle of any legal
  reset, so no test within the interface's reset rules can show it.
* The strip slot checker (design review O1 and O2) reaches inside the design,
  which the sign-off bench may not, so it runs in its own build (`make
  slot-check` and `make eco-slot-check`, in CI and in `make signoff`) and not
  in the sign-off command's bench, gate simulation or mutants.
* The clock insertion margin is 0.09 ns on the flow's own extraction, which
  reads clock wires up to 11% higher than sign-off's. Part of the trunk's
  ribs still run on met1 and met2 (run R8).
* The capture registers of prior banks 0 and 1 and of the current banks lie
  770 to 1,200 um from their read pins, so those SRAM reads keep 2.2 to
  3.1 ns of the 3.81 ns that the specification derives (run S3, estimates).
* The timing models do not cover the shift mode, and the reset release paths
  that end at the synchronizers' test-mode bypass have no timing check in
  them.
* The IR drop is fed at both ends of every met5 strap, with ideal supplies.
* The ECO's new flops all join chain 2, the nearest, so the ECO revision's
  longest chain is 16 flops longer than the base's and a scan load takes
  957 shift cycles instead of 941. The floorplan check judges the chain
  balance on the base's flops and lists the added ones.
* The router's antenna cells varied by a few cells between ECO runs on the
  same inputs (run E4), so the ECO's added count can move by a few cells
  against its limit of 150.
* The locked limits set cells = 74,000, twice the planned 37,000 of the
  requirements. Both revisions meet either figure, so no pending row was
  possible; the limit still misstates the planned size.

## Documents

The documents are in `doc/`, the run records in `runs/`.

* *Bayadere-MCP specification*: function, schedule, memories, clocks and
  resets, unit interfaces, floorplan and clocking, cell count, RTL freeze.
* *Bayadere-MCP interface*: ports, registers and every access rule.
* *Bayadere-MCP integration notes*: what chip integration needs to know.
* *Design review*: review findings, their fixes and the tests that cover them.
* *Runs*: the run table and a record of each run that decided something. The
  main figures of each configuration's last recorded sign-off run are kept in
  `runs/signoff.csv`.

## Building and testing

The test command is

    make ci

It runs the model tests, the sign-off checks that need only the sources (lock,
design, bench, coverage, mutants), the four-state reset check, the layout flow
through placement, the floorplan and scan target check, the scan shift
simulation through all eight chains, the equivalence proof of the placed
netlist and the early sign-off of the placed design, the bench with the strip
slot checker, and the ECO revision's bench runs with its burst test failing on
the base RTL, its reset check and its slot checker runs. `.ci/run` calls it
from a clean clone.

`make finish` builds the base revision's layout to GDS and `make eco-layout`
the ECO revision's from it. `make signoff` builds both and judges them in
turn: for the base revision the own checks (reset, slot checker, floorplan,
clock insertion on extracted wires, scan shift, hand-off views and their
comparison with flat timing) and the whole sign-off run of
`signoff/bayadere.toml`; for the ECO revision the same own checks on the
patched RTL and the ECO layout (the floorplan check also against the base's
macros and chains), its equivalence proof, the picture of its changed cells,
its hand-off views and the whole sign-off run of `signoff/bayadere_eco.toml`.
`make handoff` writes the views of both revisions for chip integration to
`build/handoff/base` and `build/handoff/eco`, and `make handoff-check`
compares each revision's timing models with its flat timing. The ECO
revision's sources are made by `make eco-sources`, its bench runs by `make
eco-bench` and `make eco-bench-base`. Each stage saves a database under
`build/` and reruns only when the content of its inputs changes.

The project needs the PDK in `$PDK_ROOT` (sky130A with sky130_fd_sc_hd and
sky130_sram_macros), OpenROAD and KLayout for pictures and the GDS merge,
Python 3 with NumPy and pytest, and the machine's `signoff` command, which
is the project's sign-off. Synthesis, layout, simulation and equivalence run
in the team's tools, which `tools/` names together with their versions and
the step each one runs (`tools/README.rst`).
