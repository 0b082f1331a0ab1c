# Bayadere-MCP

Bayadere-MCP is the speckle-tracking persistence engine of a handheld cardiac
ultrasound processor. It measures the tissue motion between each envelope
frame (128 lines by up to 512 samples) and the previous blended frame with a
SAD search over 153 candidates per 8x8 tile, refines it to quarter samples,
takes a 3x3 vector median, warps the previous frame along it and blends the
two with a weight chosen by the match quality. The block is flat in sky130hd
with ten sky130 SRAMs and runs at 83.33 MHz at ss_100C_1v60.

Six revisions share one outline and pin map. The ECO revision writes the
8-beat prior burst change into the base revision's routed layout, and the
fast revision runs the ECO function at 100 MHz. The spare revision lays that
function out afresh with islands of spare cells, and the metal revision adds
CTRL bit 4 (`MOTION_OFF`) to its layout with spares and new metal alone. The
low-power revision lays the metal revision's function out afresh with 268
register-level clock gates and a tree built for them.

![The low-power revision's SRAMs, its 659 gate copies (yellow) and its 67 gate taps (cyan)](doc/images/lp_gates.png)

## Targets and results

Limits are the specification's. Figures are the release 1.2 build's for the
first five revisions and the release 1.3.1 build's for the low-power one, from
the sign-off command or, where marked *own*, from the project's scripts. The
SRAMs have typical views only, so slacks at macro pins, power and IR drop are
estimates.

| Target | Limit | Base (S7) | ECO (E9) | Fast (W4) | Spare (A8) | Metal (MC5) | Low-power (LP28) |
|---|---|---|---|---|---|---|---|
| Clock period, clk / axil_clk | 12.0 / 24.0 ns; fast grade 10.0 / 20.0 ns | 12.0 / 24.0 ns | 12.0 / 24.0 ns | 10.0 / 20.0 ns | 12.0 / 24.0 ns | 12.0 / 24.0 ns | 12.0 / 24.0 ns |
| Setup slack, func, ss_100C_1v60, 5% OCV | >= 0 ns | +0.796 ns | +0.792 ns | +0.564 ns | +1.076 ns | +1.075 ns | +1.519 ns |
| Hold slack, func, ff_n40C_1v95 / ss_100C_1v60 | >= 0 ns | +0.096 / +0.357 ns | +0.096 / +0.357 ns | +0.089 / +0.386 ns | +0.093 / +0.388 ns | +0.093 / +0.388 ns | +0.100 / +0.455 ns |
| Setup / hold slack, shift, 40 ns | >= 0 ns | +15.321 / +0.097 ns | +15.322 / +0.096 ns | +15.248 / +0.089 ns | +14.609 / +0.093 ns | +14.610 / +0.093 ns | +15.066 / +0.100 ns |
| Insertion delay, clk / axil_clk, ss, extracted, macro clock pins included (own) | <= 3.5 ns | 3.411 / 3.078 ns | 3.412 / 3.078 ns | 3.454 / 3.102 ns | 3.346 / 3.173 ns | 3.356 / 3.176 ns | 3.329 / 3.334 ns on sign-off's SPEF; 3.276 / 3.333 ns on the flow's |
| Skew, clk / axil_clk, as above (own) | <= 0.6 ns | 0.452 / 0.025 ns | 0.452 / 0.025 ns | 0.334 / 0.036 ns | 0.396 / 0.029 ns | 0.394 / 0.030 ns | 0.495 / 0.087 ns on sign-off's SPEF |
| Utilization of the free area (own) | 45%; at most 50% for the fast and spare revisions | 44.6% | 44.7% | 49.0% | 47.0% | unchanged | 46.4% |
| Static IR drop per rail | <= 2% | 0.42% (7.6 mV) | 0.42% (7.5 mV) | 0.51% (9.1 mV) | 0.41% (7.3 mV) | 0.41% (7.3 mV) | 0.35% (6.2 mV) |
| Power, sustained workload | none | 143.9 mW | 143.9 mW | 181.5 mW | 147.0 mW | 147.0 mW | 130.7 mW |
| Cells, synthesized / placed | synthesized <= 74,000 | 26,360 / 40,916 | 26,585 / 41,023 | 30,393 / 46,231 | 26,585 / 43,022 | 26,464 / 43,022 | 24,824 / 43,049 |
| Die, 2,207.08 x 1,577.60 um | <= 3,482,000 um2 | 3,481,889 um2 | 3,481,889 um2 | 3,481,889 um2 | 3,481,889 um2 | 3,481,889 um2 | 3,481,889 um2 |
| Frame time, 512 rows, sustained | <= 310,000 cycles | 303,628 cycles | 303,628 cycles | 303,628 cycles | 303,628 cycles | 303,628 cycles | 303,628 cycles |
| Standard-cell power, sustained workload (`logic_power_mw`) | <= 56.0 mW for the low-power revision | | | | 70.0 mW | 70.0 mW | 53.69 mW |
| Clock gates, gated flops (own) | | 2 unit gates | 2 | 2 | 2 | 2 | 268 gates in 659 copies, 2,246 flops |
| ECO cells added / moved | <= 150 / 300 | | 137 / 36 | | | | |
| Spares, share of placed cells (own) | about 2 to 3% | | | | 1,265 (2.94%) in 55 islands | 39 used, 1,226 left | 1,242 (2.89%) in 54 islands |
| Farthest control / other register from an island (own) | 100 / 150 um | | | | 96.0 / 147.7 um | | 98.4 / 147.0 um |
| Slew of the metal change's nets, extracted (own) | 0.4 ns target, 0.5 ns limit | | | | | 0.471 ns, 14 pins over 0.4 ns | |

## Status

Release 1.3.1 is signed off for all six revisions. `make -k signoff-base
signoff-eco signoff-fast signoff-spare signoff-metal RECORD=1` in a clean
clone of commit ac08867 gave SIGNOFF PASS for the base (S10), ECO (E12),
fast (W7), spare (A11) and metal (MC8) revisions, whose final DEFs are
byte-equal to release 1.2's. Their release runs are release 1.2's (V2 to
V4, V7 and V8) on the same layouts. `make signoff-lp RECORD=1` in the same
clone at commit 15766d9 built the low-power revision with shared ribs and
ran its own checks and its sign-off run (LP28, recorded). Every item passed
but the goal's pending row, which nothing failed under any more (53.69 mW
against 56.0 mW), and the row was then removed. The release run V11
(`--release`, commit 5b2042e, same layout) ends in SIGNOFF PASS with
nothing open. The low-power column gives run LP28's figures, and LP28's
layout is byte-equal to development run LP27's. Each revision is one
sign-off level, so flat timing across a hierarchy does not apply. The
records *Release 1.3.1 with shared ribs*, *LP19 to LP27* and *Release 1.2
with its records* give every verdict.

## Open items and known weaknesses

The integration notes give each in full (*Open items and known weaknesses*).

* The flow's timer sees no transition on a constant, so its slew reports
  miss a buffered tie net, which sign-off reads. The low-power tree stage
  gives far tie loads tie cells of their own (record *LP19 to LP27*).
* Sign-off's extraction prices a wire of a wide rule at the default width
  (record *Extraction of long wires*). On sign-off's SPEF the fast
  revision's clk insertion is 3.525 ns at ss, over the 3.5 ns limit, so
  `make fast-signoff-clock-report` fails; the layout is not rebuilt. The
  base and ECO revisions' wide trunks read 90 ps faster there.
* The metal change misses its own 0.4 ns slew target on 14 pins, all under
  the 0.5 ns limit, so `make metal-slew-target` fails (record *MC1 to MC3*).
* The metal revision's two new registers are renamed spare flops, the frozen
  table's only exceptions.
* The spare revision takes the fast revision's stages up to placement, with
  single-width trunk and ribs and 47.0% utilization (records *A1 to A6*).
* The fast revision's single-width trunk and ribs leave 12% of the current
  limit and 46 ps of insertion margin on the flow's extraction (run L12). Its `ord_rdata` register is
  left to the placer (record *L1 to L14*), and 49.0% utilization leaves
  little room for a change.
* The fast RTL's equality with the ECO RTL rests on the locked bench, not on
  a proof. One mutant survives in every revision, the restart flag's lost
  reset, which no legal test can see; `make restart-mutant-proof` proves the
  mutated sequencer equal after a legal reset in part (record *X1*).
* The strip slot checker runs in its own builds, outside the sign-off bench,
  gate simulation and mutants.
* The base and ECO revisions keep 0.09 ns of insertion margin on the flow's
  extraction and 0.18 ns on sign-off's (run S3).
* Reset release paths that end at the synchronizers' test-mode bypass are not
  timed in the functional models, and the IR drop assumes ideal supplies.
* The ECO's flops all join chain 2 (957 shift cycles instead of 941), and its
  antenna cells vary by a few between runs (record *S4 and E6*).

## Documents

The documents are in `doc/`, the run records in `runs/`.

* *Bayadere-MCP specification*: function, schedule, memories, clocks and
  resets, unit interfaces, floorplan and clocking, cell count, RTL freeze,
  and a section for each later revision, the low-power revision's power
  tables and budget among them.
* *Bayadere-MCP interface*: ports, registers and every access rule.
* *Bayadere-MCP integration notes*: what chip integration needs to know, with
  each revision's figures, pictures and weaknesses.
* *Design review*: review findings, their fixes and the tests that cover them.
* *Runs*: the run table and a record of each run that decided something.

## Building and testing

The test command is

    make ci

`.ci/run` calls it from a clean clone. It runs the model tests, the sign-off
checks that need only the sources (lock, design, bench, coverage, mutants),
and for the base and fast revisions the four-state reset check, the bench
with the strip slot checker, the layout flow through placement, the
floorplan and scan target check, scan shift through all eight chains, the
proof of the placed netlist and the early sign-off. It adds the ECO bench
with its burst test failing on the base RTL, the ECO reset check and slot
checker, the fast revision's locked bench at 10 ns and its directed tests
with their failing copies, the spare revision's flow through placement with
its floorplan check, proof and early sign-off, and the metal revision's
locked bench and MOTION_OFF test, which fails on the spare RTL. For the
low-power revision it runs synthesis with clock gating, the flow through
placement with the floorplan check and its gate faults, the proof of the
placed netlist against the metal RTL, the reset check on that netlist, scan
shift with the gates open and the early sign-off (the metal bench covers its
RTL), and it runs the restart-flag mutant's proof, its unit bench and their
fault cases. CI
leaves out the trees, routing, the ECO and metal stages, the hand-off views,
the clock report with the gates and every whole sign-off run, which `make
signoff` runs.

`make signoff` builds the six revisions and judges each (`make signoff-base`
to `signoff-metal` and `signoff-lp`) by its own checks (reset, slot checker, floorplan where
it applies, clock insertion on extracted wires, scan shift, hand-off views of
both modes against flat timing), by the proof of the ECO and metal changes
and by the whole sign-off run of its configuration in `signoff/`. It also
lists the metal revision's changed masks (`make metal-masks`) and draws the
ECO's changed cells, the spare islands and the metal change (`make
eco-picture`, `make spare-picture` and `make metal-picture`), whose copies
are in `doc/images`. `make metal-slew-target` checks the metal change's
0.4 ns slew target, and `make handoff` writes the views of the first five
revisions to `build/handoff` (`make handoff-lp` those of the low-power one).
`make signoff-lp` ends with `make lp-power-table`, the power of the metal
and low-power revisions by unit, class, gated group and top-level purpose
from their sign-off runs, `make lp-long-nets`, the long nets on both
extractions, and `make lp-signoff-clock-report`, and draws the gates (`make
lp-picture`). `make signoff-clock-report` runs each revision's clock report
on its sign-off run's SPEF. Each stage saves a database under `build/` and
reruns only when the content of its inputs changes.

## Tools

The project needs the PDK in `$PDK_ROOT` (sky130A with sky130_fd_sc_hd and
sky130_sram_macros), OpenROAD and KLayout for pictures, the GDS merge and the
mask comparison, ngspice for the clock current's pulse check, Python 3 with
NumPy and pytest, and the machine's `signoff` command, which is the project's
sign-off. Synthesis, layout, simulation and equivalence run in the team's
tools, which `tools/README.rst` names with their versions and steps.
