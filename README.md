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

Limits are the specification's. Figures are release 1.4's for the base, ECO
and low-power revisions and release 1.4.1's for the fast, spare and metal
revisions, all of which carry the AXI4-Lite reset repair (Status). They come from the sign-off command or, where marked *own*, from
the project's scripts. The SRAMs have typical views only, so slacks at
macro pins, power and IR drop are estimates.

| Target | Limit | Base (S20) | ECO (E16) | Fast (W11) | Spare (A22) | Metal (MC13) | Low-power (LP29) |
|---|---|---|---|---|---|---|---|
| Clock period, clk / axil_clk | 12.0 / 24.0 ns; fast grade 10.0 / 20.0 ns | 12.0 / 24.0 ns | 12.0 / 24.0 ns | 10.0 / 20.0 ns | 12.0 / 24.0 ns | 12.0 / 24.0 ns | 12.0 / 24.0 ns |
| Setup slack, func, ss_100C_1v60, 5% OCV | >= 0 ns | +0.640 ns | +0.638 ns | +0.306 ns | +0.330 ns | +0.330 ns | +1.315 ns |
| Hold slack, func, ff_n40C_1v95 / ss_100C_1v60 | >= 0 ns | +0.079 / +0.434 ns | +0.079 / +0.434 ns | +0.040 / +0.352 ns | +0.146 / +0.549 ns | +0.147 / +0.553 ns | +0.104 / +0.425 ns |
| Setup / hold slack, shift, 40 ns | >= 0 ns | +15.535 / +0.079 ns | +15.535 / +0.079 ns | +15.004 / +0.040 ns | +13.566 / +0.146 ns | +13.565 / +0.147 ns | +14.991 / +0.104 ns |
| Insertion delay, clk / axil_clk, ss, extracted, macro clock pins included (own) | <= 3.5 ns | 3.361 / 3.126 ns on sign-off's SPEF; 3.483 / 3.120 ns on the flow's | 3.362 / 3.126 ns on sign-off's SPEF; 3.483 / 3.120 ns on the flow's | 3.449 / 2.979 ns on sign-off's SPEF; 3.379 / 2.984 ns on the flow's | 3.472 / 3.165 ns on sign-off's SPEF; 3.375 / 3.157 ns on the flow's | 3.474 / 3.165 ns on sign-off's SPEF; 3.377 / 3.157 ns on the flow's | 3.364 / 3.273 ns on sign-off's SPEF; 3.274 / 3.286 ns on the flow's |
| Skew, clk / axil_clk, as above (own) | <= 0.6 ns | 0.530 / 0.032 ns on sign-off's SPEF; 0.557 / 0.026 ns on the flow's | 0.531 / 0.032 ns on sign-off's SPEF; 0.557 / 0.026 ns on the flow's | 0.450 / 0.029 ns on sign-off's SPEF; 0.456 / 0.031 ns on the flow's | 0.478 / 0.028 ns on sign-off's SPEF; 0.487 / 0.026 ns on the flow's | 0.481 / 0.028 ns on sign-off's SPEF; 0.487 / 0.027 ns on the flow's | 0.564 / 0.054 ns on sign-off's SPEF; 0.489 / 0.051 ns on the flow's |
| Utilization of the free area (own) | 45%; at most 50% for the fast and spare revisions | 44.8% | 45.0% | 49.4% | 49.7% | unchanged | 46.3% |
| Static IR drop per rail | <= 2% | 0.43% (7.7 mV) | 0.43% (7.7 mV) | 0.52% (9.3 mV) | 0.43% (7.7 mV) | 0.43% (7.7 mV) | 0.36% (6.5 mV) |
| Power, sustained workload | none | 144.3 mW | 144.2 mW | 181.7 mW | 151.1 mW | 151.1 mW | 132.5 mW |
| Cells, synthesized / placed | synthesized <= 74,000 | 26,155 / 41,120 | 26,453 / 41,235 | 30,478 / 47,078 | 26,453 / 47,150 | 26,985 / 47,150 | 24,909 / 43,061 |
| Die, 2,207.08 x 1,577.60 um | <= 3,482,000 um2 | 3,481,889 um2 | 3,481,889 um2 | 3,481,889 um2 | 3,481,889 um2 | 3,481,889 um2 | 3,481,889 um2 |
| Frame time, 512 rows, sustained | <= 310,000 cycles | 303,628 cycles | 303,628 cycles | 303,628 cycles | 303,628 cycles | 303,628 cycles | 303,628 cycles |
| Standard-cell power, sustained workload (`logic_power_mw`) | <= 56.0 mW for the low-power revision |  |  |  | 74.0 mW (clock, sequential and combinational classes) | 74.0 mW | 55.45 mW |
| Clock gates, gated flops (own) |  | 2 unit gates | 2 | 2 | 2 | 2 | 268 gates in 670 copies |
| ECO cells added / moved | <= 150 / 300 |  | 133 / 30 |  |  |  |  |
| Spares, share of placed cells (own) | about 2 to 3% |  |  |  | 1,334 (2.83%) in 58 islands | 44 used, 1,290 left | 1,265 (2.94%) in 55 islands |
| Farthest control / other register from an island (own) | 100 / 150 um |  |  |  | 99.6 / 147.4 um |  | 97.2 / 149.0 um |
| Slew of the metal change's nets, extracted (own) | 0.4 ns target, 0.5 ns limit |  |  |  |  | 0.530 ns, 8 pins over 0.4 ns (flow); none over 0.5 ns at sign-off |  |

## Status

Release 1.4 carries the AXI4-Lite reset repair in the RTL of every
revision: a write commits once, and a reset of the register file cancels a
START queued behind the running frame. Release 1.4.1 lays out the fast,
spare and metal revisions of that RTL again. Every layout was built in one
clean clone with an empty build folder and home at 8 threads and brought
forward commit by commit; a stage ran again only where its inputs had
changed. The records *Release 1.4: the AXI4-Lite reset repair* and
*Release 1.4.1: the fast, spare and metal layouts of the repaired RTL* give
every run and verdict.

* Base (S20) and low-power (LP29), release 1.4: `make signoff-base
  RECORD=1` and `make signoff-lp RECORD=1` gave SIGNOFF PASS (28 passed
  each) with every own check passing, the base at commit 708d378 and the
  low-power revision at 7c6c31e (signed off at 3cbeb0d). The low-power
  revision meets its 56.0 mW goal at 55.45 mW. `make signoff-lp` then stops
  at `make lp-power-table` until the metal revision's sign-off run exists,
  which `make signoff` makes first.
* ECO (E16), release 1.4: `make signoff-eco RECORD=1` gave SIGNOFF PASS
  (29 passed, the frozen check among them) with every own check passing.
  The burst ECO on S20 adds 133 cells and moves 30 (commit d8a4cda).
* Fast (W11), release 1.4.1: `make signoff-fast RECORD=1` at commit
  de777b1 gave SIGNOFF PASS (28 passed) with every own check passing, clk
  insertion 3.379 ns at ss on the flow's extraction and 3.449 ns on
  sign-off's SPEF (`make fast-signoff-clock-report` passes). Its ECO stage
  moves a rib stage to the middle of a 1,950 um wire and shortens the late
  taps (pads and root buffers out, fanout stages skipped). Later commits
  wrote the same ECO database again (record *Release 1.4.1*).
* Spare (A22), release 1.4.1: `make signoff-spare RECORD=1` at commit
  78a38f2 gave SIGNOFF PASS (28 passed) with every own check passing:
  utilization 49.7% after the ECO stage sized 2,088 cells down, clk
  insertion 3.375 ns at ss on the flow's extraction and 3.472 ns on
  sign-off's SPEF. Its route stage holds capacity back at the centre gap's
  south mouth after the repair on global routes, and its ECO stage routes
  detoured nets again, gives long rib nets a twin stage and shortens the
  late taps as the fast revision's does.
* Metal (MC13), release 1.4.1: `make signoff-metal RECORD=1` at commit
  e9c54b7 gave SIGNOFF PASS (29 passed, the frozen check among them) with
  the metal benches, the MOTION_OFF tests, the reset check, the proof of
  the edits, the DEF comparison, scan shift and both clock reports passing
  (clk 3.474 ns on sign-off's SPEF). The change on A22 uses 44 spares,
  adds and removes only the two renamed flops, and changes eight masks
  (mcon to met4). `make metal-slew-target` fails: 8 pins of changed nets
  are over the 0.4 ns target on the flow's extraction, the worst 0.530 ns on
  a held net that the stage released from over a used spare's pin and
  routed again longer (577 to 793 um); sign-off reads no pin over 0.5 ns.
* With the metal revision's sign-off run in place, `make lp-power-table`
  compares the low-power revision with it by unit: 55.45 mW against
  74.02 mW in the standard cells (clock 17.22 against 27.98 mW).
* The release runs (`--release`) were not run on the release 1.4 and 1.4.1
  layouts.

The base, ECO and low-power layouts of release 1.4 stand: the route and ECO
stages that later commits changed wrote the base layout's routed and ECO
databases byte-equal again, and the fast layout's routed database too.

Each revision is one sign-off level, so flat timing across a hierarchy does
not apply.

## Open items and known weaknesses

The integration notes give each in full (*Open items and known weaknesses*).

* The flow's timer sees no transition on a constant, so its slew reports
  miss a buffered tie net, which sign-off reads. The low-power tree stage
  gives far tie loads tie cells of their own (record *LP19 to LP27*).
* The metal change's edit list estimates slew by a wire model that reads
  routed hops low: a 438 um hop estimated at 0.400 ns routed over 623 um
  and read 0.621 ns at sign-off (MC12). Its repeater chains now take the
  islands on the way (longest hop 248 um in MC13), and the held nets that
  the stage releases from over spare pins are routed again with no slew
  check but the stage's report (record *Release 1.4.1*).
* The fast and spare trees meet the 3.5 ns insertion limit through their
  ECO stages, which take pads and root buffers out of late taps and skip
  fanout stages on their way. Each skip loads the stage before with one
  more input, so the tree stage itself still builds branches over the limit
  (3.599 ns in W9, 3.604 ns in A17), and the spare layout's route stage
  leaves detoured nets that its ECO stage routes again (record *Release
  1.4.1*).
* The spare layout's islands and repair come to 50.5% of the free area
  before its ECO stage sizes 2,088 cells down to 49.7%; its repair on
  global routes finds over twice the slow pins of the fast layout on the
  same floorplan, for a cause not found (record *Release 1.4.1*).
* Sign-off's extraction prices a wire of a wide rule at the default width
  (record *Extraction of long wires*). The flow's timer also reads slew at
  the end of a long detoured wire far below sign-off's (0.364 against
  0.686 ns behind 1,575 um, with extractions within 6%), so the base
  flow's ECO stage repeats every net over 1 mm that crosses a bank gap, and
  shorter nets rest on the flow's 0.4 ns target.
* The base flow's ECO stage moves an and2_0 whose right edge abuts a cell,
  after npc.2 markers there. Other cell pairs that break npc.2 are known
  only where sign-off's DRC has met them.
* The metal change misses its own 0.4 ns slew target, so `make
  metal-slew-target` fails: on 14 pins under the 0.5 ns limit in release
  1.2's layout (record *MC1 to MC3*), and on 8 pins in MC13, the worst
  0.530 ns on the flow's extraction on a released net, which sign-off reads
  under 0.5 ns.
* The metal revision's two new registers are renamed spare flops. Which
  two follows the spare layout's islands, so the frozen table excepts the
  spare cells by pattern, and the goals hold the cells added and removed to
  two each. The metal stage releases and routes again the held signal nets
  that lie over a used spare's pin (51 in MC13), since one shut a spare's
  output in.
* The spare revision takes the fast revision's stages up to placement, with
  single-width trunk and ribs (records *A1 to A6*), and its own route and
  ECO settings (records *Release 1.4* and *Release 1.4.1*).
* The fast revision's single-width trunk and ribs leave 12% of the current
  limit (run L12). Its `ord_rdata` register is left to the placer (record
  *L1 to L14*), and 49.4% utilization leaves little room for a change.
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
