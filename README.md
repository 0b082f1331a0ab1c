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

![The low-power revision's SRAMs, its 670 gate copies (yellow) and its 64 gate taps (cyan)](doc/images/lp_gates.png)

## Targets and results

Limits are the specification's. Figures are release 1.4's for the base, ECO,
fast and low-power revisions, which carry the AXI4-Lite reset repair, and
release 1.2's for the spare and metal revisions, whose layouts of the
repaired RTL are not signed off (Status). They come from the sign-off command or, where marked *own*,
from the project's scripts. The SRAMs have typical views only, so slacks at
macro pins, power and IR drop are estimates.

| Target | Limit | Base (S20) | ECO (E16) | Fast (W9) | Spare (A8, no repair) | Metal (MC5, no repair) | Low-power (LP29) |
|---|---|---|---|---|---|---|---|
| Clock period, clk / axil_clk | 12.0 / 24.0 ns; fast grade 10.0 / 20.0 ns | 12.0 / 24.0 ns | 12.0 / 24.0 ns | 10.0 / 20.0 ns | 12.0 / 24.0 ns | 12.0 / 24.0 ns | 12.0 / 24.0 ns |
| Setup slack, func, ss_100C_1v60, 5% OCV | >= 0 ns | +0.640 ns | +0.638 ns | +0.323 ns | +1.076 ns | +1.075 ns | +1.315 ns |
| Hold slack, func, ff_n40C_1v95 / ss_100C_1v60 | >= 0 ns | +0.079 / +0.434 ns | +0.079 / +0.434 ns | +0.047 / +0.377 ns | +0.093 / +0.388 ns | +0.093 / +0.388 ns | +0.104 / +0.425 ns |
| Setup / hold slack, shift, 40 ns | >= 0 ns | +15.535 / +0.079 ns | +15.535 / +0.079 ns | +15.164 / +0.047 ns | +14.609 / +0.093 ns | +14.610 / +0.093 ns | +14.991 / +0.104 ns |
| Insertion delay, clk / axil_clk, ss, extracted, macro clock pins included (own) | <= 3.5 ns | 3.361 / 3.126 ns on sign-off's SPEF; 3.483 / 3.120 ns on the flow's | 3.362 / 3.126 ns on sign-off's SPEF; 3.483 / 3.120 ns on the flow's | 3.698 / 2.978 ns on sign-off's SPEF; 3.599 / 2.983 ns on the flow's (misses the limit) | 3.346 / 3.173 ns | 3.356 / 3.176 ns | 3.364 / 3.273 ns on sign-off's SPEF; 3.274 / 3.286 ns on the flow's |
| Skew, clk / axil_clk, as above (own) | <= 0.6 ns | 0.530 / 0.032 ns on sign-off's SPEF; 0.557 / 0.026 ns on the flow's | 0.531 / 0.032 ns on sign-off's SPEF; 0.557 / 0.026 ns on the flow's | 0.433 / 0.028 ns on sign-off's SPEF; 0.370 / 0.030 ns on the flow's; trees 0.616 ns apart on the flow's (limit 0.6 ns) | 0.396 / 0.029 ns | 0.394 / 0.030 ns | 0.564 / 0.054 ns on sign-off's SPEF; 0.489 / 0.051 ns on the flow's |
| Utilization of the free area (own) | 45%; at most 50% for the fast and spare revisions | 44.8% | 45.0% | 49.5% | 47.0% | unchanged | 46.3% |
| Static IR drop per rail | <= 2% | 0.43% (7.7 mV) | 0.43% (7.7 mV) | 0.52% (9.3 mV) | 0.41% (7.3 mV) | 0.41% (7.3 mV) | 0.36% (6.5 mV) |
| Power, sustained workload | none | 144.3 mW | 144.2 mW | 182.1 mW | 147.0 mW | 147.0 mW | 132.5 mW |
| Cells, synthesized / placed | synthesized <= 74,000 | 26,155 / 41,120 | 26,453 / 41,235 | 30,478 / 47,152 | 26,585 / 43,022 | 26,464 / 43,022 | 24,909 / 43,061 |
| Die, 2,207.08 x 1,577.60 um | <= 3,482,000 um2 | 3,481,889 um2 | 3,481,889 um2 | 3,481,889 um2 | 3,481,889 um2 | 3,481,889 um2 | 3,481,889 um2 |
| Frame time, 512 rows, sustained | <= 310,000 cycles | 303,628 cycles | 303,628 cycles | 303,628 cycles | 303,628 cycles | 303,628 cycles | 303,628 cycles |
| Standard-cell power, sustained workload (`logic_power_mw`) | <= 56.0 mW for the low-power revision | | | | 70.0 mW | 70.0 mW | 55.45 mW |
| Clock gates, gated flops (own) | | 2 unit gates | 2 | 2 | 2 | 2 | 268 gates in 670 copies |
| ECO cells added / moved | <= 150 / 300 | | 133 / 30 | | | | |
| Spares, share of placed cells (own) | about 2 to 3% | | | | 1,265 (2.94%) in 55 islands | 39 used, 1,226 left | 1,265 (2.94%) in 55 islands |
| Farthest control / other register from an island (own) | 100 / 150 um | | | | 96.0 / 147.7 um | | 97.2 / 149.0 um |
| Slew of the metal change's nets, extracted (own) | 0.4 ns target, 0.5 ns limit | | | | | 0.471 ns, 14 pins over 0.4 ns | |

## Status

Release 1.4 carries the AXI4-Lite reset repair in the RTL of every
revision: a write commits once, and a reset of the register file cancels a
START queued behind the running frame. The base, ECO, fast and low-power
layouts are their own flows run again on the repaired RTL in a clean clone
with an empty build folder and home, at 8 threads: the base and fast
revisions at commit 708d378, the ECO revision at d8a4cda, the low-power
revision at 7c6c31e (signed off at 3cbeb0d) and the spare and metal
revisions at fb8da9c. Later commits change no input of a layout that came
before them but the ECO revision's and the spare layout's own stages. The
record *Release 1.4: the AXI4-Lite reset repair* gives every run and
verdict.

* Base (S20) and low-power (LP29): `make signoff-base RECORD=1` and `make
  signoff-lp RECORD=1` gave SIGNOFF PASS (28 passed each) with every own
  check passing. The low-power revision meets its 56.0 mW goal at 55.45 mW.
  `make signoff-lp` then stops at `make lp-power-table`, which compares the
  low-power revision with the metal revision's sign-off run by unit, since
  the metal revision has none in this release.
* ECO (E16): `make signoff-eco RECORD=1` gave SIGNOFF PASS (29 passed,
  the frozen check among them) with every own check passing. The burst ECO
  on the base layout S20 adds 133 cells and moves 30.
* Fast (W9): not signed off. Its own clock report fails on the flow's
  extraction, with clk insertion 3.599 ns at ss against the 3.5 ns limit
  and axil_clk 0.616 ns from clk against 0.6 ns. On sign-off's SPEF clk
  reads 3.698 / 0.433 ns (`make fast-signoff-clock-report` fails). The
  sign-off command, run by hand with `--record` since make stops at the
  clock report, gave SIGNOFF FAIL, 27 passed: its electrical item read
  0.556 ns at the input of the rib stage `clock_rib_124_a`, over the 0.5 ns
  limit, on the rib that sets the latest sinks.
* Spare (A16) and metal (MC9): not signed off. The spare flow's first
  layouts of the repaired RTL did not route (runs A13 to A15). A16 routes
  with capacity held back at the centre gap's south mouth and long nets held
  from slew repair, and misses two own targets: clk insertion 3.628 ns at ss
  on the flow's extraction against 3.5 ns, and 50.5% utilization against the
  50% ceiling. The metal change was made on it (MC9). Sign-off, run by hand
  with `--record` since make stops at the own checks, failed both on the
  electrical item, with 13 and 15 pins over 0.5 ns on long nets held from
  repair (worst 0.91 ns), and the metal revision also on its frozen item,
  whose exceptions name release 1.2's spare flops. The table keeps release
  1.2's spare and metal figures (A8 and MC5), whose layouts do not carry the
  repair.
* The release runs (`--release`) were not run on the new layouts.

Each revision is one sign-off level, so flat timing across a hierarchy does
not apply.

## Open items and known weaknesses

The integration notes give each in full (*Open items and known weaknesses*).

* The flow's timer sees no transition on a constant, so its slew reports
  miss a buffered tie net, which sign-off reads. The low-power tree stage
  gives far tie loads tie cells of their own (record *LP19 to LP27*).
* The spare and metal revisions are not signed off on the repaired RTL:
  the spare layout A16 misses clk insertion (3.628 ns) and the utilization
  ceiling (50.5%), and release 1.2's spare and metal layouts do not carry
  the AXI4-Lite reset repair (record *Release 1.4*).
* The fast revision misses its clock targets: clk insertion 3.599 ns at ss
  on the flow's extraction (3.698 ns on sign-off's SPEF) and 0.616 ns
  between the trees, so `make fast-final-clock-report` and `make
  fast-signoff-clock-report` fail. Its latest sinks sit behind five rib
  stages and a two-level tap tree (record *Release 1.4*).
* Sign-off's extraction prices a wire of a wide rule at the default width
  (record *Extraction of long wires*). The flow's timer also reads slew at
  the end of a long detoured wire far below sign-off's (0.364 against
  0.686 ns behind 1,575 um, with extractions within 6%), so the base
  flow's ECO stage repeats every net over 1 mm that crosses a bank gap, and
  shorter nets rest on the flow's 0.4 ns target.
* The base flow's ECO stage moves an and2_0 whose right edge abuts a cell,
  after npc.2 markers there. Other cell pairs that break npc.2 are known
  only where sign-off's DRC has met them.
* The metal change misses its own 0.4 ns slew target on 14 pins, all under
  the 0.5 ns limit, so `make metal-slew-target` fails (record *MC1 to MC3*).
* The metal revision's two new registers are renamed spare flops, the frozen
  table's only exceptions. The table names release 1.2's spares, so on the
  repaired RTL's layout (MC9), whose change took other spares, sign-off's
  frozen item fails.
* The spare revision takes the fast revision's stages up to placement, with
  single-width trunk and ribs (records *A1 to A6*), and its own route
  options at the centre gap (record *Release 1.4*).
* The fast revision's single-width trunk and ribs leave 12% of the current
  limit (run L12). Its `ord_rdata` register is left to the placer (record
  *L1 to L14*), and 49.5% utilization leaves little room for a change.
* The fast RTL's equality with the ECO RTL rests on the locked bench, not on
  a proof. One mutant survives in every revision, the restart flag's lost
  reset, which no legal test can see; `make restart-mutant-proof` proves the
  mutated sequencer equal after a legal reset in part (record *X1*).
* The strip slot checker runs in its own builds, outside the sign-off bench,
  gate simulation and mutants.
* The base revision keeps 17 ps of clk insertion margin on the flow's
  extraction and 139 ps on sign-off's (run S20), and 43 ps of skew margin on
  the flow's. Its output stream's control registers are held beside the
  blend pins, and its early taps are padded on the routed database.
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
