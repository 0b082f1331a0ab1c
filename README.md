# Bayadere-MCP

Bayadere-MCP is the speckle-tracking persistence engine of a handheld cardiac
ultrasound processor. It measures the tissue motion between each envelope
frame (128 lines by up to 512 samples) and the previous blended frame with a
SAD search over 153 candidates per 8x8 tile, refines it to quarter samples,
takes a 3x3 vector median, warps the previous frame along it and blends the
two with a weight chosen by the match quality. The block is flat in sky130hd
with ten sky130 SRAMs and runs at 83.33 MHz at ss_100C_1v60, and its fast
revision at 100 MHz.

![Routed layout of the base revision](doc/images/layout.png)

## Status

Release 1.2 adds two revisions of the ECO revision's function at 83.33 MHz:
the spare revision (`bayadere_spare`), laid out afresh with 55 islands of
spare cells, and the metal revision (`bayadere_metal`), which adds CTRL bit 4
(`MOTION_OFF`) to the spare revision's routed layout with spare cells and
new wiring on met1 to met4 alone. All five revisions are signed off.
`make signoff RECORD=1` in a clean checkout of commit a531558 built them
and judged them with the project's own checks and the sign-off command:
SIGNOFF PASS for the base (run S7), ECO (E9), fast (W4), spare (A8) and
metal (MC5) revisions, whose figures went to `runs/signoff.csv` (commit
cd26d00). The release runs on the same layouts followed: V7 (spare) and V8
(metal), SIGNOFF PASS with nothing open. The release figures below come
from that build; its build inputs are those of commit b2001a7 but for the
metal revision's picture recipe and cell goals, and every final DEF is
byte-equal to the first release 1.2 build's (record *Release 1.2 from a
clean checkout*, runs S6 to V6, where the metal revision's record row was
missing). The base, ECO and fast revisions' final DEFs are byte-equal
to release 1.1's. The record *Release 1.2 with its records* gives every verdict. Each revision has
one sign-off level, and flat timing across a hierarchy does not apply. The
SRAMs have typical views only, so every slack that ends at a macro pin, the
power and the IR drop are estimates. Open items are listed in `tb/pending`,
which is empty.

### Release 1.2: spare and metal revisions

| Target | Limit | Spare revision | Metal revision |
|---|---|---|---|
| Sign-off, whole run / release run | SIGNOFF PASS | PASS (A8) / PASS (V7) | PASS (MC5) / PASS (V8) |
| Setup / hold, func (ss; ff) | >= 0 ns | +1.076 / +0.093 ns | +1.075 / +0.093 ns |
| Spares | about 2 to 3% of placed cells | 55 islands, 1,265 cells, 2.94% of 43,022 | 39 used, 1,226 left |
| Farthest register from an island (own floorplan check) | 100 um control, 150 um other | 96.0 / 147.7 um | |
| Utilization of the free area (own floorplan check) | <= 50% | 47.0% | unchanged |
| Insertion / skew, extracted, ss, macro pins included (own clock report) | <= 3.5 / 0.6 ns | clk 3.346 / 0.396 ns, axil_clk 3.173 / 0.029 ns | clk 3.356 / 0.394 ns, axil_clk 3.176 / 0.030 ns |
| Changed nets, slew on extracted wires (own stage check) | 0.4 ns target, 0.5 ns limit | | 74 nets, 14 pins over 0.4 ns, worst 0.471 ns |
| Cells added, removed, moved, resized; base layers, met5, via4 | frozen | | none but the two renamed spare flops; kept (frozen check 8 of 8) |
| Masks changed | metal only | | mcon, met1, via, met2, via2, met3, via3, met4 |
| Equivalence | proved | routed netlist = ECO RTL (equiv); placed netlist (own) | routed netlist = metal RTL resynthesized (equiv); patched copy (own) |
| Static IR drop / power | <= 2% / | 0.41% (7.3 mV) / 147.0 mW, estimates | 147.0 mW, estimate |
| Frame time, 512 rows | <= 310,000 cycles | 303,628 cycles | 303,628 cycles |

![Spare islands over the die (run A8)](doc/images/spare_islands.png)

The first picture shows the spare revision's islands (green), made by
`make spare-picture`; the second the spares that the metal change took
(cyan) among those left (green), made by `make metal-picture`.

![Spares used by the metal revision (run MC5)](doc/images/metal_spares.png)

### Releases 1.0 and 1.1: base, ECO and fast revisions

Release 1.2 rebuilt them from a clean checkout with the figures below (runs
S7, E9 and W4, the same as S6, E8 and W3; release 1.1's were S5, E7 and
W2).

| Target | Limit | Base revision | ECO revision | Fast revision |
|---|---|---|---|---|
| Clock, clk / axil_clk | | 12.0 / 24.0 ns | 12.0 / 24.0 ns | 10.0 / 20.0 ns (limits of the fast grade) |
| Sign-off, whole run / release run | SIGNOFF PASS | PASS (S7) / PASS (V2) | PASS (E9) / PASS (V3) | PASS (W4) / PASS (V4) |
| Setup, func, ss_100C_1v60, 5% OCV | >= 0 ns | +0.796 ns | +0.792 ns | +0.564 ns |
| Hold, func, ff_n40C_1v95 / ss_100C_1v60 | >= 0 ns | +0.096 / +0.357 ns | +0.096 / +0.357 ns | +0.089 / +0.386 ns |
| Setup and hold, shift, 40 ns | >= 0 ns | +15.321 / +0.097 ns | +15.322 / +0.096 ns | +15.248 / +0.089 ns |
| Insertion delay, macro clock pins included, extracted, ss (own clock report) | <= 3.5 ns | clk 3.411 ns, axil_clk 3.078 ns | clk 3.412 ns, axil_clk 3.078 ns | clk 3.454 ns, axil_clk 3.102 ns |
| Skew, macro clock pins included, extracted, ss (own clock report) | <= 0.6 ns | clk 0.452 ns, axil_clk 0.025 ns | clk 0.452 ns, axil_clk 0.025 ns | clk 0.334 ns, axil_clk 0.036 ns |
| Static IR drop per rail | <= 2% | 0.42% (7.6 mV), estimate | 0.42% (7.5 mV), estimate | 0.51% (9.1 mV), estimate |
| Power, workload at the revision's clock | | 143.9 mW, estimate | 143.9 mW, estimate | 181.5 mW, estimate |
| Frame time, 512 rows, sustained | <= 310,000 cycles | 303,628 cycles | 303,628 cycles | 303,628 cycles (3.04 ms) |
| Cells | synthesized <= 74,000 | 26,360 synthesized, 40,916 placed | 26,585 synthesized, 41,023 placed | 30,393 synthesized, 46,231 placed |
| ECO cells added / moved | <= 150 / 300 | | 137 / 36 (32 removed, 57 resized) | |
| Clock tree, macros, pins, pin order, outline | frozen in the ECO; outline and pins of release 1.0 for the fast grade | | kept (frozen check; own floorplan check) | die, 10 macros and 333 ports equal to the base's (own floorplan check) |
| Utilization of the free area (own floorplan check) | 45%; at most 50% for the fast grade | 44.6% | 44.7% | 49.0% |
| Outline | die <= 3,482,000 um2 | 2,207.08 x 1,577.60 um, 3,481,889 um2 | same | same |
| Router and DRC violations, LVS, antennas | 0, match, 0 | 0, match, 0 | 0, match, 0 | 0, match, 0 |
| Equivalence | proved | placed netlist = RTL; equiv check | routed netlist = patched RTL resynthesized; equiv check | placed netlist = fast RTL; equiv check; fast RTL = ECO RTL by the locked bench |
| Coverage, lines and branches | >= 90% | 100% / 99.6% | 100% / 99.6% | 100% / 99.6% |
| Mutants, all and control | >= 85% / 70% | 96.7% / 100% | 96.7% / 100% | 96.7% / 100% with the directed tests (93.3% / 95.0% by the locked bench alone) |
| Scan chains shifted (own scan shift) | 8 | 8 of 8 (245 and 7 x 940 or 941 flops) | 8 of 8 (chain 2 with 957 flops) | 8 of 8 (245 and 7 x 952 or 953 flops) |
| Timing models against flat timing, func and shift (own hand-off check) | <= 25 ps, or 2% of a delay | 5.2 ps largest | 5.2 ps largest | 5.1 ps largest |

The shift-mode timing models of the base and ECO revisions come with release
1.1, written from their unchanged release 1.0 layouts; a miss of one would be
listed against that revision.

![Routed layout of the fast revision](doc/images/fast_layout.png)

The fast revision (the specification, *Fast revision: 100 MHz grade*, picture
from run W2's layout) keeps the base revision's floorplan. Its single-bank SRAM capture registers stand
in bands beside their banks' read pins, its south and west output registers
in bands along the die edge beside their pins, and its clock trunk and ribs
route on met3 and met4.

The ECO added 137 cells (17 flip-flops on existing clock leaves and chain 2,
the cones of the changed registers, repair buffers and antenna cells) and
moved 36, in the west half of the block around the prior strip's write
control and the port-1 enables of banks 0 to 3. The picture below shows the
part of the ECO revision's layout around them, with wires and the unchanged
cells left out: added cells in green, moved cells in yellow and resized
cells in cyan. It is made by `make eco-picture` (run E6's layout) and copied
to `doc/images`.

![ECO revision around its changed cells](doc/images/eco_layout.png)

## Open items and known weaknesses

* The metal revision misses its own slew target: 14 pins on four changed
  nets are over 0.4 ns on the flow's extraction, the worst 0.471 ns on a
  436 um repeater hop between the register file and the median registers
  where no island lies nearer, so `make metal-slew-target` fails. Every pin
  is under the 0.5 ns limit that sign-off judges. Two earlier attempts
  (record *MC1 to MC3*) gated the median registers' old next-state nets from
  islands up to 140 um away (1.55 ns) and used the flops' scan muxes.
* The metal revision's two new registers are spare flops renamed to the
  registers' names, which sign-off's equivalence needs; the frozen table
  lists them as its only exceptions.
* The spare revision is not the base flow: up to placement it takes the
  fast revision's stages, and its trunk and ribs route without the wide rule
  (records *A1 to A6*). Its utilization is 47.0%, over the 45 to 46% that
  the plan expected, under the ceiling of 50%. Six of its islands stand by
  the median registers for the first planned change.
* The fast revision's trunk and ribs route at single width; their RMS
  current leaves 12% of the technology LEF's limit at ff in the 0.14 um met2
  pin access of the worst rib (the specification, *Current in the trunk and
  ribs*). With the plan's
  rule of twice the width and spacing the router took 15% of their wire
  down to met1 and met2, and the clock insertion came to 3.769 ns (run L12);
  without it they keep to met3 and met4 (2.4% on met1 and met2) and the
  insertion is 3.454 ns, 46 ps under the limit. The base and ECO revisions
  keep the rule and its met1 and met2 runs (run R8).
* The fast revision's output-row read register (`ord_rdata`) is left to the
  placer, not held at the centre of its bank row: bands there missed the
  read by up to 2.0 ns and overflowed the channels (record L1 to L14).
* The fast revision's utilization is 49.0% against its ceiling of 50%,
  which leaves little room for a later change on this outline.
* One mutant survives in the fast revision's locked bench and the directed
  tests alike: the lost reset of the sequencer's restart flag, as in each
  release 1.0 revision, which clears itself within two edges of any legal
  reset. The directed tests (`make fast-mutant-test`, record M1) catch the
  two prepared-TREADY mutants; `test=reset_glitch` drives a core reset pulse
  shorter than the specification's four cycles and checks only that no port
  takes a transfer while it is asserted. Extra benches do not count at a
  release, where the figures stay 93.3% / 95.0%.
* The fast revision's RTL changes registers of the output stream, the warp
  and the vector median, so its equality with the ECO revision's RTL rests on
  the locked bench (twelve runs at 10 ns), not on a proof.
* The strip slot checker (design review O1 and O2) reaches inside the design,
  which the sign-off bench may not, so it runs in its own build (`make
  slot-check`, `make eco-slot-check` and `make fast-slot-check`, in CI and in
  `make signoff`) and not in the sign-off command's bench, gate simulation or
  mutants.
* The base and ECO revisions' clock insertion margin is 0.09 ns on the
  flow's own extraction, which reads clock wires up to 11% higher than
  sign-off's. The capture registers of their prior banks 0 and 1 and current
  banks lie 770 to 1,200 um from the read pins (run S3); the fast revision
  holds them beside the pins.
* The reset release paths that end at the synchronizers' test-mode bypass
  have no timing check in the functional models.
* The IR drop is fed at both ends of every met5 strap, with ideal supplies.
* The ECO's new flops all join chain 2, the nearest, so the ECO revision's
  longest chain is 16 flops longer than the base's and a scan load takes
  957 shift cycles instead of 941. The floorplan check judges the chain
  balance on the base's flops and lists the added ones.
* The router's antenna cells varied by a few cells between ECO runs on the
  same inputs (run E4), so the ECO's added count can move by a few cells
  against its limit of 150. The ECO stage's own report counts 139 added
  cells, the comparison and the sign-off command 137; the two are antenna
  diodes that the router placed (record *S4 and E6*).

## Documents

The documents are in `doc/`, the run records in `runs/`.

* *Bayadere-MCP specification*: function, schedule, memories, clocks and
  resets, unit interfaces, floorplan and clocking, cell count, RTL freeze.
* *Bayadere-MCP interface*: ports, registers and every access rule.
* *Bayadere-MCP integration notes*: what chip integration needs to know.
* *Design review*: review findings, their fixes and the tests that cover them.
* *Runs*: the run table and a record of each run that decided something. The
  main figures of the five revisions' recorded sign-off runs (S7, E9, W4, A8
  and MC5) are kept in `runs/signoff.csv`, which every run compares.

## Building and testing

The test command is

    make ci

It runs the model tests, the sign-off checks that need only the sources (lock,
design, bench, coverage, mutants), the four-state reset check, the layout flow
through placement, the floorplan and scan target check, the scan shift
simulation through all eight chains, the equivalence proof of the placed
netlist and the early sign-off of the placed design, and the bench with the
strip slot checker. For the ECO revision it runs its bench with the burst test
failing on the base RTL, its reset check and its slot checker; for the fast
revision the locked bench at 10 ns, its directed tests and their failing
copies, its reset check, slot checker, flow through placement, floorplan
check, scan shift, placed-netlist proof and early sign-off; for the spare
revision its flow through placement with the islands, its floorplan check,
the proof of its placed netlist with the spares and its early sign-off; and
for the metal revision the locked bench on its RTL and the directed MOTION_OFF
test, which passes on the metal RTL and fails on the spare RTL. `.ci/run`
calls it from a clean clone. CI leaves out the trees, routing, the ECO and
metal stages, the hand-off views and every whole sign-off run, which `make
signoff` runs.

`make signoff` builds all five revisions and judges them in turn (`make
signoff-base`, `signoff-eco`, `signoff-fast`, `signoff-spare` and
`signoff-metal`): for each revision its own checks (reset, slot checker,
floorplan where it applies, clock insertion on extracted wires, scan shift,
hand-off views of both modes and their comparison with flat timing) and the
whole sign-off run of its configuration in `signoff/`; for the ECO and metal
revisions also the proof of the change and a picture of the changed cells,
and for the metal revision the list of changed masks (`make metal-masks`).
`make metal-slew-target` checks the metal change's 0.4 ns slew target. `make
handoff` writes the views of all five revisions for chip integration to
`build/handoff`. Each stage saves a database under `build/` and reruns only
when the content of its inputs changes.

The project needs the PDK in `$PDK_ROOT` (sky130A with sky130_fd_sc_hd and
sky130_sram_macros), OpenROAD and KLayout for pictures, the GDS merge and the
mask comparison, ngspice for the clock current's pulse check, Python 3 with
NumPy and pytest, and the machine's `signoff` command, which is the project's
sign-off. Synthesis, layout, simulation and equivalence run in the team's
tools, which `tools/` names together with their versions and the step each
one runs (`tools/README.rst`).
