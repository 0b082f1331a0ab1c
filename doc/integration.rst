Bayadere-MCP integration notes
==============================

Bayadere-MCP is the speckle-tracking persistence engine of the handheld
cardiac ultrasound processor. It is one flat sky130hd block with ten SRAM
macros, clocked at 83.33 MHz at ss_100C_1v60. The detector feeds it the
envelope frame on the west edge, the frame DMA feeds it the prior output and
takes the blended frame on the south edge, and software controls it over
AXI4-Lite on the north edge. The function and the schedule are in the
*Bayadere-MCP specification*, and the ports and registers in the
*Bayadere-MCP interface*.

Five revisions are handed off, all on the same outline, pins and macro
places:

* the base revision;
* the ECO revision, the base's routed layout with the 8-beat burst ECO
  written in (the specification, *ECO revision: 8-beat prior bursts*);
* the fast revision, the ECO revision's function at 100 MHz (the
  specification, *Fast revision: 100 MHz grade*);
* the spare revision, the ECO revision's function laid out afresh with
  islands of spare cells;
* the metal revision, the spare revision's layout with CTRL bit 4
  (``MOTION_OFF``) written in from spare cells and new wiring alone.

Each is judged on its own configuration, and each measured figure names
its run. Figures that rest on the SRAMs' typical view are estimates. Release
1.4 carries the AXI4-Lite reset repair in the base, ECO and low-power
layouts, and release 1.4.1 in the fast, spare and metal layouts.

Revisions
---------

All six revisions come from one commit. ``make signoff`` builds the base
revision, then the ECO revision from the base's routed database, the fast
and spare revisions on the base's floorplan and the metal revision from the
spare revision's routed database, and last the low-power revision on the
base's floorplan. It runs the project's own checks on each layout and the
sign-off command on each configuration. The low-power revision's figures
are in its own section below. The base and ECO revisions' figures are
release 1.4's, built in a clean clone (run S20 at commit 708d378, E16 at
d8a4cda, record *Release 1.4: the AXI4-Lite reset repair*), and the fast
spare and metal revisions' are release 1.4.1's, built in the same clone
(run W11 at commit de777b1, A22 at 78a38f2, MC13 at e9c54b7, record
*Release 1.4.1: the fast, spare and metal layouts of the repaired RTL*). No
release run (``--release``) was made on the release 1.4 and 1.4.1 layouts. The limits are the specification's, and "own" marks a figure of the project's own
scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Base
     - ECO
     - Fast
     - Spare
     - Metal
   * - Sign-off, whole run / release run
     - SIGNOFF PASS
     - S20 / not run
     - E16 / not run
     - W11 / not run
     - A22 / not run
     - MC13 / not run
   * - Clock, clk / axil_clk
     - 12.0 / 24.0 ns, fast grade 10.0 / 20.0 ns
     - 12.0 / 24.0 ns
     - 12.0 / 24.0 ns
     - 10.0 / 20.0 ns
     - 12.0 / 24.0 ns
     - 12.0 / 24.0 ns
   * - Setup, func, ss_100C_1v60, 5% OCV
     - >= 0 ns
     - +0.640 ns
     - +0.638 ns
     - +0.306 ns
     - +0.330 ns
     - +0.330 ns
   * - Hold, func, ff_n40C_1v95 / ss_100C_1v60
     - >= 0 ns
     - +0.079 / +0.434 ns
     - +0.079 / +0.434 ns
     - +0.040 / +0.352 ns
     - +0.146 / +0.549 ns
     - +0.147 / +0.553 ns
   * - Setup / hold, shift, 40 ns
     - >= 0 ns
     - +15.535 / +0.079 ns
     - +15.535 / +0.079 ns
     - +15.004 / +0.040 ns
     - +13.566 / +0.146 ns
     - +13.565 / +0.147 ns
   * - clk insertion / skew, extracted, ss, macro clock pins included (own
       clock report)
     - <= 3.5 / 0.6 ns
     - 3.483 / 0.557 ns (3.361 / 0.530 ns on sign-off's SPEF)
     - 3.483 / 0.557 ns (3.362 / 0.531 ns)
     - 3.379 / 0.456 ns (3.449 / 0.450 ns on sign-off's SPEF)
     - 3.375 / 0.487 ns (3.472 / 0.478 ns)
     - 3.377 / 0.487 ns (3.474 / 0.481 ns)
   * - axil_clk insertion / skew, same conditions
     - <= 3.5 / 0.6 ns
     - 3.120 / 0.026 ns (3.126 / 0.032 ns)
     - 3.120 / 0.026 ns (3.126 / 0.032 ns)
     - 2.984 / 0.031 ns, 0.395 ns from clk (2.979 / 0.029 ns)
     - 3.157 / 0.026 ns (3.165 / 0.028 ns)
     - 3.157 / 0.027 ns (3.165 / 0.028 ns)
   * - Static IR drop, worst rail
     - <= 2%
     - 7.7 mV (0.43%)
     - 7.7 mV (0.43%)
     - 9.3 mV (0.52%)
     - 7.7 mV (0.43%)
     - 7.7 mV (0.43%)
   * - Power, sustained workload at the revision's clock
     -
     - 144.3 mW
     - 144.2 mW
     - 181.7 mW
     - 151.1 mW
     - 151.1 mW
   * - Frame time, 512 rows, sustained
     - <= 310,000 cycles
     - 303,628 cycles
     - 303,628 cycles
     - 303,628 cycles (3.04 ms)
     - 303,628 cycles
     - 303,628 cycles
   * - Cells synthesized / placed, without fill and taps
     - synthesized <= 74,000
     - 26,155 / 41,120
     - 26,453 / 41,235
     - 30,478 / 47,078
     - 26,453 / 47,150
     - 26,985 / 47,150
   * - Utilization of the free area (own floorplan check)
     - 45%, at most 50% for the fast and spare revisions
     - 44.8%
     - 45.0%
     - 49.4%
     - 49.7%
     - unchanged
   * - Outline
     - die <= 3,482,000 um2
     - 2,207.08 x 1,577.60 um, 3,481,889 um2
     - same
     - same
     - same
     - same
   * - Router and DRC violations, LVS, antenna violations
     - 0, match, 0
     - 0, match, 0
     - 0, match, 0
     - 0, match, 0
     - 0, match, 0
     - 0, match, 0
   * - Equivalence
     - proved
     - placed netlist = RTL; equiv check
     - routed netlist = patched RTL resynthesized; equiv check
     - placed netlist = fast RTL; equiv check; fast RTL = ECO RTL by the
       locked bench
     - routed netlist = ECO RTL (equiv check); placed netlist (own)
     - routed netlist = metal RTL resynthesized (equiv check); patched copy
       (own)
   * - Coverage, lines / branches
     - >= 90%
     - 100% / 99.6%
     - 100% / 99.6%
     - 100% / 99.6%
     - 100% / 99.6%
     - 100% / 99.6%
   * - Mutants, all / control
     - >= 85% / 70%
     - 96.7% / 100%
     - 96.7% / 100%
     - 96.7% / 100% with the directed tests (93.3% / 95.0% by the locked
       bench alone)
     - 96.7% / 100%
     - 96.7% / 100%
   * - Scan chains shifted (own scan shift)
     - 8
     - 8 of 8 (246 and 7 x 940 or 941 flops)
     - 8 of 8 (chain 1 with 957 flops)
     - 8 of 8 (247 and 7 x 952 or 953 flops)
     - 8 of 8 (250 and 7 x 958 or 959 flops)
     -
   * - Timing models against flat timing, func and shift (own hand-off
       check)
     - <= 25 ps, or 2% of a delay
     - 6.1 ps largest
     - 6.1 ps largest
     - 6.9 ps largest
     - 5.4 ps largest
     - 5.4 ps largest
   * - Cells added / moved by the change
     - ECO <= 150 / 300; metal frozen
     -
     - 133 / 30
     -
     -
     - none but the two renamed spare flops
   * - Frozen against the earlier layout
     - ECO: tree, macros, pins, pin order, outline; fast: outline and pins
       of release 1.0; metal: as the ECO, and base layers, met5, via4
     -
     - kept (frozen check; own floorplan check)
     - die, 10 macros and 333 ports equal to the base's (own floorplan
       check)
     -
     - kept (frozen check, 8 of 8)
   * - Spares (own floorplan check)
     - about 2 to 3% of placed cells
     -
     -
     -
     - 58 islands, 1,334 cells, 2.83% of 47,150
     - 44 used, 1,290 left
   * - Farthest register from an island (own floorplan check)
     - 100 um control, 150 um other
     -
     -
     -
     - 99.6 / 147.4 um
     -
   * - Changed nets, slew on extracted wires (own stage check)
     - 0.4 ns target, 0.5 ns limit
     -
     -
     -
     -
     - 85 nets (51 of them released held nets), 8 pins over 0.4 ns, worst 0.530 ns; none over 0.5 ns at sign-off
   * - Masks changed
     - metal only
     -
     -
     -
     -
     - mcon, met1, via, met2, via2, met3, via3, met4
   * - Prior TREADY
     -
     - falls after a row's last beat
     - falls after a burst's eighth beat
     - as the ECO revision
     - as the ECO revision
     - as the ECO revision

IR drop and power are estimates, since the SRAMs have no power views.

Equivalence: the base revision's placed netlist is proved equal to its RTL
(``make equivalence``), the ECO revision's routed netlist to the patched
RTL resynthesized (``make eco-equivalence``, register by register, with scan
held in functional mode), and the fast revision's placed netlist to its RTL
(``make fast-equivalence``). The sign-off command's equiv check passed on
each configuration. The fast RTL changes registers of the output stream, the
warp and the vector median, so its equality with the ECO revision's RTL
rests on the locked bench. The ECO keeps every macro, the clock tree, the
pins and their order and the outline of the base revision. The command's
frozen check compares them with the base's final layout, and the project's
floorplan check compares the macros and the scan chains.

The timing models of both modes are written from each revision's release
1.4 layout and compared with flat timing by the hand-off check.

ECO revision
------------

The ECO added 133 cells (17 flip-flops on existing clock leaves and chain 1,
the cones of the changed registers, repair buffers and antenna cells) and
moved 30 (run E16), in the west half of the block around the prior strip's
write control and the port-1 enables of banks 0 to 3.

.. figure:: images/eco_layout.png
   :alt: ECO revision around its changed cells

   The part of the ECO revision's layout around its changed cells, with
   wires and the unchanged cells left out: added cells in green, moved cells
   in yellow and resized cells in cyan. Made by ``make eco-picture`` from
   run E16's layout.

Spare and metal revisions
-------------------------

The spare revision (``bayadere_spare``) is the ECO revision's function and
netlist laid out afresh on the same outline, pins and macro places, with 55
islands of 23 spare cells (1,265 cells, 2.94% of the placed cells). Its
views fit the ECO revision's place in the chip. The metal revision
(``bayadere_metal``) is the spare revision's layout with CTRL bit 4
(``MOTION_OFF``) written in from spare cells and new wiring on met1 to met4.
Its cells, places, clock tree, pins and met5 are the spare revision's, so a
chip that has taped out the spare revision's base layers can take the metal
revision with new metal masks alone.

.. figure:: images/spare_islands.png
   :alt: Spare islands over the die

   The spare revision's 58 islands over the whole die (run A22's layout),
   each drawn in green as the box around its cells with 10 um more on every
   side and labelled with its number. Macros are pink, and the other cells
   and the wiring are left out. Made by ``make spare-picture``.

.. figure:: images/metal_spares.png
   :alt: Spares and nets of the metal change

   The north-west part of the die around the metal change (run MC13's
   layout): the 69 nets that the edit list connects in cyan, drawn 4 um
   wide, and the 44 spares that the change used as red squares. The islands
   are dim green, and each island that gave spares is labelled with its
   number and the count it gave. The nets run from the register file at the
   top left through islands 47, 41 and 39 to the median registers at the
   right. A net that existed before and gained a spare pin is drawn whole,
   old wiring included. The held nets that the stage released from over the
   used spares' pins and routed again, and the islands' tie nets, are not
   drawn. Made by ``make metal-picture``.

The metal revision changes these masks against the spare revision's GDS:
mcon, met1, via, met2, via2, met3, via3 and met4. Every base layer, li1,
via4 and met5 are unchanged (``make metal-masks``). The change uses 39 of
the 1,265 spares and leaves 1,226, among them 108 spare flops, for a later
change. ``build/metal/eco/spares.rpt`` lists those left in each island. The
two spare flops that became ``shd_motion_off`` and ``motion_off`` carry the
registers' names in the metal revision's netlist and DEF.

Software sees one difference: CTRL bit 4 reads back and takes effect at the
next frame start in the metal revision, and reads 0 in every other one (the
interface, *Registers*).

Low-power revision
------------------

The low-power revision (``bayadere_lp``) is the metal revision's function,
with its RTL unchanged, laid out afresh with register-level clock gates on
the same outline, pins, pin order, macro places and grid. Software sees the
metal revision (CTRL bit 4 included), and its views fit the same place in
the chip. Its hand-off views are in ``build/handoff/lp``.

.. figure:: images/lp_gates.png
   :alt: SRAMs and clock gates of the low-power revision

   The low-power revision's layout (run LP29) at 800 pixels with its 670
   gate copies (yellow) and the 64 gate taps that feed them (cyan), the
   wiring and other cells left out. Made by ``make lp-picture``.

* 268 gates from synthesis (``sdlclkp_4`` only) and the two unit gates gate
  4,348 of the 6,960 registers. The tree stage copies them into 670 copies
  in all (run LP29), the synthesized gates into copies of at most eight
  registers and the unit gates into copies with trees of their own. The ECO
  stage splits copies whose clock pins read over 0.24 ns at ss. Every copy's test
  enable is ``scan_en``, so all stand open in shift, and scan shift runs
  through all eight chains with them (``make lp-final-scan-shift``).
* The SRAM clocks and the spare flops are on ungated leaves.
* Taps share 46 rib stages along their routes, where the other revisions
  give each tap a rib chain of its own (specification, *Clock tree* of the
  low-power revision).
* No net has a wide rule. Long signal nets that cross no bank are kept to
  met3 and met4, and the ECO stage puts repeaters at the gap or row end
  that a long wire passes.
* Insertion and skew at ss on extracted wires are 3.274 / 0.489 ns for clk
  and 3.286 / 0.051 ns for axil_clk (``make lp-final-clock-report``). On
  sign-off's SPEF (``make lp-signoff-clock-report``) clk reads
  3.364 / 0.564 ns and axil_clk 3.273 / 0.054 ns, and that figure stands.
  At tt clk reads 1.936 / 0.381 ns there.
* The islands are placed anew on this placement: 55 islands, 1,265 spares,
  control registers within 97.2 um and others within 149.0 um of one.
  Utilization is 46.3%.
* The layout is signed off (run LP29, SIGNOFF PASS; no release run). The
  standard cells take 55.45 mW against the goal of 56.0 mW (clock 17.22,
  sequential 17.30, combinational 20.94 mW). Setup slack is +1.315 ns at ss
  and hold +0.104 ns at ff.

Fast revision
-------------

The fast revision is a drop-in for the ECO revision at 100 MHz: the same
ports, pins, pin order, outline and macro places, and the same function
cycle for cycle. It keeps the base revision's floorplan. Its single-bank
SRAM capture registers stand in bands beside their banks' read pins, its
south and west output registers in bands along the die edge beside their
pins, and its clock trunk and ribs route on met3 and met4.

.. figure:: images/fast_layout.png
   :alt: Routed layout of the fast revision

   Routed layout of the fast revision, from run W11's layout.

What differs for integration:

* ``clk`` runs at 10.0 ns and ``axil_clk`` at 20.0 ns, still half the core
  clock and in phase with it. Scan shift stays at 40 ns. Setup uncertainty
  is 0.30 and 0.60 ns, hold uncertainty 50 ps.
* The outside delays are unchanged, so the block keeps less inside:

  =================================  ==============  ==========
  Ports                              Outside, max    Inside
  =================================  ==============  ==========
  ``cur_*`` (west)                   4.8 ns          4.9 ns
  ``prior_*``, ``blend_*`` (south)   6.0 ns          3.7 ns
  ``s_axil_*``, ``irq`` (north)      10.8 ns         8.6 ns
  test and scan ports                6.0 ns          3.7 ns
  =================================  ==============  ==========

* The reset release must reach the pin within the 6.0 ns budget and the
  synchronizer within one 10 ns period.
* Its own trees, measured on the routed block's extraction with all 20 SRAM
  clock pins among the sinks (run W11). They meet the 3.5 ns insertion
  limit and the 0.6 ns skew and balance at ss, and read 3.449 / 0.450 ns
  for clk on sign-off's SPEF:

  ==============  =============  ========  ==================  =============
  Corner          clk insertion  clk skew  axil_clk insertion  axil_clk skew
  ==============  =============  ========  ==================  =============
  ss_100C_1v60    3.379 ns       0.456 ns  2.984 ns            0.031 ns
  tt_025C_1v80    1.917 ns       0.264 ns  1.644 ns            0.021 ns
  ff_n40C_1v95    1.283 ns       0.183 ns  1.090 ns            0.014 ns
  ==============  =============  ========  ==================  =============

  Its ECO stage shortens the taps whose latest sinks come over 3.38 ns on
  the stage's own extraction: pads ahead of a tap and the root buffer
  beside it are taken out, and a fanout stage on the tap's way is skipped.
  W9's tree, which the tree stage builds unchanged, read 3.599 ns there.

* The scan chains hold 245 flops (``axil_clk``) and 952 or 953 flops each
  (``clk``), so a scan load takes 953 shift cycles.
* Its views are in ``build/handoff/fast`` (``make handoff-fast``), with the
  same files as the other revisions.

Clocks
------

============  ==========  ==========  =========================================
Clock         Function    Shift       Source
============  ==========  ==========  =========================================
``clk``       12.0 ns     40 ns       chip clock spine, north-west corner
``axil_clk``  24.0 ns     40 ns       ``clk`` divided by two outside the block
============  ==========  ==========  =========================================

* Both clock pins are at the west end of the north edge. ``axil_clk`` must
  arrive in phase with ``clk``, with its rising edges on every other rising
  edge of ``clk``. Every crossing between the two is a timed path without a
  synchronizer, so the block assumes no offset between them at its pins. An
  offset there adds to the block's clock uncertainty when the chip is timed.
* In scan shift both pins take the same 25 MHz clock, so the divider of
  ``axil_clk`` must be bypassed in test mode.
* The block's trees are built to an insertion delay of at most 3.5 ns, macro
  clock pins included, with skew within 0.6 ns and the ``axil_clk`` tree
  within 0.6 ns of the core tree. The detector and the DMA balance their port
  flops to this insertion, and the timing model carries the measured figure.
* Measured on the routed block's own extraction (maximum RC at ss, nominal
  at tt, minimum at ff), with all 20 SRAM clock pins among the sinks (base
  revision, run S20; estimates at the SRAM pins). On sign-off's SPEF clk
  reads 3.361 / 0.530 ns at ss, and that figure is the one the chip should
  balance to:

  ==============  =============  ========  ==================  =============
  Corner          clk insertion  clk skew  axil_clk insertion  axil_clk skew
  ==============  =============  ========  ==================  =============
  ss_100C_1v60    3.483 ns       0.557 ns  3.120 ns            0.026 ns
  tt_025C_1v80    1.945 ns       0.325 ns  1.710 ns            0.016 ns
  ff_n40C_1v95    1.310 ns       0.221 ns  1.138 ns            0.018 ns
  ==============  =============  ========  ==================  =============

  The ECO revision keeps the tree; its 17 new flops hang on existing leaves.
  On its own extraction (run E16) clk reads 3.483 ns with 0.557 ns of skew
  at ss, 1.945 and 0.326 ns at tt and 1.310 and 0.221 ns at ff, and
  ``axil_clk`` is unchanged.
* Setup uncertainty is 3% of each period (0.36 ns, 0.72 ns and 1.2 ns in
  shift) and hold uncertainty 50 ps.

Resets
------

================  ==========  ====================  ===================================
Reset             Domain      Minimum length        Ports closed
================  ==========  ====================  ===================================
``rst_n``         clk         4 clk cycles          during reset and 4 clk cycles after
``axil_rst_n``    axil_clk    4 axil_clk cycles     during reset and 4 axil_clk cycles
                                                    after
================  ==========  ====================  ===================================

* Both resets are active low, asserted asynchronously and released through
  the block's own synchronizers, so the chip needs none. The release is still
  timed. It must reach the pin within 6.0 ns of the clock edge there in
  functional mode, and within 12.0 ns in shift.
* The clock must run while its reset is asserted, because control state
  resets only at a clock edge.
* Each domain can be reset alone. A core reset aborts the frame, closes the
  three streams at once, clears the strip pointers and the core counters,
  and sets STATUS.CORE_IN_RESET until four clk cycles after ``rst_n`` rises.
  The register file keeps its contents and START clears. A START written
  while CORE_IN_RESET is set answers SLVERR, so software waits for it to
  clear. An AXI4-Lite reset alone returns the registers to their defaults
  and cancels a START queued behind the running frame, and a running frame
  finishes on the configuration it copied at its start.
* ``test_mode`` bypasses the synchronizers, so in test mode both reset pins
  act directly. The tester holds them inactive except to test them.

Port timing
-----------

The outside delays are the specification's port budgets. They count from the
clock at the block's registers, the mean arrival of its tree, and the block
keeps the rest of the period less its setup uncertainty.

=================  ================================  ==========  ==============  ============
Edge               Ports                             Clock       Outside, max    Inside
=================  ================================  ==========  ==============  ============
West               ``cur_*``                         clk         4.8 ns          7.2 ns
South              ``prior_*``, ``blend_*``          clk         6.0 ns          6.0 ns
North              ``s_axil_*``, ``irq``             axil_clk    10.8 ns         13.2 ns
North, west end    ``test_mode``, ``scan_en``,       clk         6.0 ns          6.0 ns
                   ``scan_in[7:1]``,
                   ``scan_out[7:1]``
North, west end    ``scan_in[0]``, ``scan_out[0]``   axil_clk    6.0 ns          18.0 ns
=================  ================================  ==========  ==============  ============

* In shift every port has 12.0 ns outside of the 40 ns period.
* The minimum outside delay is 0 ns, so the chip must not change an input
  before the clock edge at the block's registers. Hold is checked at the slow
  and the fast corner.
* The budgets assume a sky130_fd_sc_hd__buf_4 driving every input, a
  sky130_fd_sc_hd__clkbuf_8 driving each clock pin, and 15 fF on every
  output.
* Every stream and AXI4-Lite output, and ``irq``, is a register in the RTL.
  ``prior_tdata``, ``prior_tuser`` and ``prior_tlast`` go straight into an
  input register, and the other inputs pass a few gates first.

Pins
----

=================  ========================================================
Edge               Ports
=================  ========================================================
West               ``cur_*``, in the channel below current bank 0
South              ``prior_*`` west of the centre, ``blend_*`` east of it
North              ``s_axil_*`` and ``irq``
North, west end    clocks, resets, ``test_mode``, ``scan_en``, ``scan_in``,
                   ``scan_out``
East               none
=================  ========================================================

Signal pins are on met2 (north and south) and met3 (west). Signals inside the
block use met1 to met4, and met5 carries power. The exact positions follow
from the outline, which is fixed at RTL freeze, and the specification gives
the rules (section *Floorplan and clocking*).

Hand-off views
--------------

All five revisions are handed off with the same set of views, each built
from its own signed-off database. ``make handoff`` writes them all, each
revision's views to its own folder: ``build/handoff/base``,
``build/handoff/eco``, ``build/handoff/fast``, ``build/handoff/spare`` and
``build/handoff/metal`` (``make handoff-base`` and so on).

==================  ===========================================================
View                Content
==================  ===========================================================
GDS                 the block, with the SRAM layouts merged
LEF                 abstract of the outline, pins and blockages, with every
                    met5 strap as a pin shape of its supply
Liberty             timing model of each mode, ``func`` and ``shift``, at
                    ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
Model SDC           the constraints of each model, one file per corner, naming
                    ports only
Netlist             flat Verilog netlist with the scan chains
SPEF                parasitics of the routed block at maximum, minimum and
                    nominal RC, as the layout's extraction writes them
Mode SDC            the block's constraints for ``func`` and ``shift``, for
                    flat timing of the netlist
==================  ===========================================================

The timing, IR and ECO equivalence results go with them. The SRAMs have a
typical Liberty view only (1.8 V, 25 C), so every timing figure through a
macro, including the half-cycle read paths inside the block, is an estimate.
No port path passes through a macro. The ECO revision keeps the clock tree
and the macros of the base revision.

The mode SDC files count each port budget from a register clock pin inside
the block, so they serve flat timing only. The models come with their own.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with one corner's cell
library and parasitics loaded: maximum RC at ss_100C_1v60, nominal at
tt_025C_1v80 and minimum at ff_n40C_1v95. With several corners loaded,
every model would get the slow clock-to-output.

The model constraints are the functional ones with three changes:

* No input has a driving cell, since the model would count it into every
  arc. The chip times the inputs with its own drivers.
* Every port budget counts from the clock port, ``clk`` or ``axil_clk``. The
  functional budgets count from the mean arrival of the tree, at a register
  that the model does not have, so each budget is moved by the insertion
  delay at that register, late for the maximum and early for the minimum.
  Port timing is then the same as under the functional constraints.
* The reset release bound keeps the clock latency, and each reset budget is
  moved by the early insertion at its synchronizer, because a model's
  recovery arcs count from the clock port. The bound then also takes the
  setup uncertainty, so it is 0.36 ns (``rst_n``) and 0.72 ns
  (``axil_rst_n``) stricter than in the functional mode.

The insertion delays that the model constraints carry, in ns (run S3):

=============  =========  =========  ==============  ==============  ==========  ===============
Corner         ``clk``    ``clk``    ``axil_clk``    ``axil_clk``    ``rst_n``   ``axil_rst_n``
               late       early      late            early           recovery    recovery
=============  =========  =========  ==============  ==============  ==========  ===============
ss_100C_1v60   2.695      2.438      3.034           2.745           2.303       2.739
tt_025C_1v80   1.520      1.375      1.670           1.511           1.292       1.513
ff_n40C_1v95   1.033      0.935      1.107           1.001           0.877       1.002
=============  =========  =========  ==============  ==============  ==========  ===============

A model's setup and hold arcs include the block's derates, and its delay
arcs include none. The model SDC therefore keeps the 5% cell derates, and
the chip must derate the block's cell as it derates its own cells, with no
derate on timing checks. The router times the inputs of a gate that carry
one signal as switching together, where the sign-off timer takes them one by
one, so the models are written with them taken one by one.

Comparison with flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check-base`` compares each model with flat timing of the routed
block at its corner. Flat timing reads the routed netlist and the corner's
SPEF in the open timer, one corner per session, under the model
constraints. The model is timed as the only cell of a wrapper under its own
SDC. For every port we compare the worst setup and hold slack from an input
to a timing check, and the longest and shortest delay from the clock edge at
the clock port to an output. A port fails when the model differs from flat
timing by more than 25 ps or 2% of the flat figure, whichever is larger.
Flat timing is also repeated under the functional constraints less their
driving cells, and every port budget but the resets' must match there too.

The hand-off check of run S3, on commit 01955f5, passed at all three
corners, and gave the same figures in S4. The functional and the model
constraints gave the same figures within 0.01 ps at every port but the
resets.

=============  ===================  ===========================================
Corner         Largest difference   Port and figure
=============  ===================  ===========================================
ss_100C_1v60   -5.2 ps              ``blend_tdata[62]``, shortest clock to output
tt_025C_1v80   -3.5 ps              ``cur_tready``, shortest clock to output
ff_n40C_1v95   +2.5 ps              ``scan_out[5]``, longest clock to output
=============  ===================  ===========================================

With the router's default for joint inputs, a first pass of the check missed at
the hold of ``s_axil_wvalid``, by 26.6 ps at ss_100C_1v60 (15.0 and 8.7 ps at
the other corners), on one and-or gate whose two inputs carry the write
enable.

``make handoff-check-eco`` runs the same comparison on the ECO revision's
views (runs E5 and E6): it passed at all three corners with the same
largest differences as the base, -5.2, -3.5 and +2.5 ps, at the same ports.

Shift-mode models come with release 1.1, for the fast revision and, as
views added from the unchanged release 1.0 layouts, for the base and ECO
revisions. They time the block in scan shift at 25 MHz with ``test_mode``
and ``scan_en`` held high: setup and hold of ``scan_in`` at the first flop
of each chain, clock to output of ``scan_out``, the release of both resets,
which in test mode bypass the synchronizers, and every other port under the
shift budgets. Their constraints are the shift mode's, moved to the clock
ports as for the functional models. ``scan_en`` and ``test_mode`` have no
arcs, since case analysis holds them constant. The comparison holds slack
rows to 25 ps, since 2% of a shift slack of 20 ns would pass almost
anything, and ``make handoff-check-faults`` shows it failing on a shift
model with the arcs of ``scan_in[3]`` scaled by 1.1 and on one with the
arcs of ``scan_out[0]`` dropped.

========  =====  ============  ============  ============
Revision  Mode   ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
========  =====  ============  ============  ============
Base      func   -5.2 ps       -3.5 ps       +2.5 ps
Base      shift  -5.2 ps       -3.5 ps       +2.7 ps
ECO       func   -5.2 ps       -3.5 ps       +2.5 ps
ECO       shift  -5.2 ps       -3.5 ps       +2.7 ps
Fast      func   +5.1 ps       +2.6 ps       +3.9 ps
Fast      shift  +5.1 ps       +2.6 ps       +3.9 ps
========  =====  ============  ============  ============

The largest difference of a model from flat timing, by revision, mode and
corner, from the hand-off checks of runs S5, E7 and W2. In the base and ECO
revisions the largest are at ``blend_tdata[62]`` (ss), ``cur_tready`` (tt)
and ``scan_out[5]`` or the release of ``axil_rst_n`` (ff); in the fast
revision at the late clock to output of ``s_axil_rresp[1]`` or ``s_axil_rdata[17]``. The release paths that end at the test-mode bypass of
each synchronizer in the functional mode have no timing check, and both
timings read the same netlist and SPEF, so the extraction itself is not
compared.

Extraction of wide wires
------------------------

Every layout is extracted twice with the kit's max, nom and min rules and
its cut resistances: by the flow on the routed database, which gives the
hand-off SPEF and the project's own reports, and by sign-off from the
layout's DEF in OpenROAD. The rules give one width per layer, and
sign-off's extraction prices every wire at that width, whatever its drawn
width. The block uses two wider rules:

* ``wide_crossing``, twice the width on met1 to met4, on long signal nets
  (48 in the low-power revision, one in the fast revision and 11 in the
  spare and metal revisions) and on the pad net of ``axil_clk`` in the fast
  and low-power revisions;
* ``clock_trunk``, twice the width and spacing on met3 and met4, on the
  trunk and ribs of the base and ECO revisions and on the pads of the
  low-power revision's tree.

On those wires sign-off reads twice the resistance of the drawn wire and
about a tenth less capacitance. At the default width the two extractions
agree within 0.5% on a wire alone. A chip flow that extracts the block's
DEF with these rules in OpenROAD will see sign-off's figures, not those of
the hand-off SPEF. Per um at the max rules, for a wire without neighbours
(record *Extraction of long wires*):

=====  ==========  ======================  ======================
Layer  Width (um)  Sign-off, ohm / fF      Flow, ohm / fF
=====  ==========  ======================  ======================
met1   0.28        1.665 / 0.098           0.833 / 0.108
met2   0.28        1.665 / 0.091           0.833 / 0.100
met3   0.60        0.232 / 0.097           0.116 / 0.108
met4   0.60        0.232 / 0.092           0.116 / 0.101
=====  ==========  ======================  ======================

At the default widths (0.14 um on met1 and met2, 0.3 um on met3 and met4)
both read the sign-off column.

* Long signal nets. Over the low-power revision's 48 wide nets sign-off
  reads 1.03 to 1.91 times the flow's resistance from the driver to the
  farthest load (median 1.64) and 0.69 to 0.96 times its capacitance
  (median 0.88), run LP12. ``net26328`` reads 2,570 ohm and 0.221 pF
  against 1,348 ohm and 0.233 pF, and its far pin ``load_slew26813/A``
  0.645 ns of slew at ss against 0.475 ns. That pin is one of the three
  open slew pins. The other two end repeater chains of ``scan_en`` on
  default-width wire and read 0.574 and 0.482 ns at ss on the flow's SPEF
  in OpenSTA, against 0.628 and 0.557 ns in sign-off. ``make lp-long-nets``
  lists these pins and every signal net whose pins span more than 700 um
  on both SPEFs.
* Clock trees. Sign-off reads the base and ECO revisions' wide trunk and
  ribs with 7% less capacitance, so their trees arrive 90 ps sooner at ss.
  The other revisions route trunk and ribs at the default width, where
  sign-off reads 8 to 11% more capacitance, and their trees arrive 25 to
  93 ps later. The fast revision's clk insertion is then 3.525 ns at ss,
  over the 3.5 ns limit. ``make <revision>-signoff-clock-report`` runs each
  revision's final clock report on its sign-off run's SPEF.

Insertion / skew in ns at ss_100C_1v60, all 20 SRAM clock pins among the
sinks, on the flow's SPEF and on sign-off's (runs S8, E10, W5, A9, MC6 and
LP12, estimates at the SRAM pins):

==========  ===============  =================  ===============  ==================
Revision    clk, flow        clk, sign-off      axil_clk, flow   axil_clk, sign-off
==========  ===============  =================  ===============  ==================
Base        3.411 / 0.452    3.321 / 0.445      3.078 / 0.025    3.094 / 0.020
ECO         3.412 / 0.452    3.322 / 0.445      3.078 / 0.025    3.094 / 0.020
Fast        3.454 / 0.334    3.525 / 0.372      3.102 / 0.036    3.069 / 0.035
Spare       3.346 / 0.396    3.439 / 0.462      3.173 / 0.029    3.174 / 0.029
Metal       3.356 / 0.394    3.445 / 0.462      3.176 / 0.030    3.177 / 0.029
Low-power   3.417 / 0.465    3.442 / 0.457      3.062 / 0.024    3.038 / 0.033
==========  ===============  =================  ===============  ==================

At tt_025C_1v80 and ff_n40C_1v95 the two extractions differ by at most
72 ps in insertion and 38 ps in skew, and every figure is within its
limit. The first low-power layout of release 1.3.1 (run LP18) had no wide
rule and read 3.516 / 0.467 ns for clk at ss on the flow's SPEF and
3.578 / 0.494 ns on sign-off's, over the insertion limit on both. The
released one with shared ribs (run LP28) reads 3.276 / 0.479 ns and
3.329 / 0.495 ns. The block's timing models and the insertion delays in
their constraints come from the flow's SPEF.

Power
-----

* The block has one supply pair, VDD and VSS. Its met5 straps run east to
  west across the whole die, one pair every 54.4 um, and are fed at both
  ends. The chip's ring must meet every strap end on the west and the east
  edge, and those ends are the sources of the block's IR analysis. The trial
  outline has 29 straps per net.
* The block's static IR limit is 2% of 1.60 V per rail, 32 mV on VDD and as
  much on VSS, counted from its feed points. The drop of the chip's grid up
  to those points adds to it, so the chip's own share must be kept apart in
  its budget.
* The SRAMs have no power models. The IR analysis takes 4 mW per 256x32 bank
  and 5 mW per 512x32 bank at full rate, 42 mW for the ten, and the cells'
  power from the activity of a sustained frame.
* The base revision drops 7.6 mV (0.42%) at worst, with 143.9 mW for the
  sustained workload (runs S3 and S4, estimates, since the SRAM power is
  assumed). The ECO revision drops 7.5 mV (0.42%) with 143.9 mW (runs E5 and
  E6, estimates).

Scan
----

=================  ==========================================================
Port               Use
=================  ==========================================================
``test_mode``      1 through shift and capture. Bypasses the reset
                   synchronizers and holds every SRAM chip select inactive.
``scan_en``        1 in shift. Test enable of the clock gates.
``scan_in[0]``     chain 0, the ``axil_clk`` flops
``scan_out[0]``
``scan_in[7:1]``   chains 1 to 7, the ``clk`` flops in strips from west to
``scan_out[7:1]``  east
=================  ==========================================================

The modes are ``func`` (``test_mode`` and ``scan_en`` at 0) and ``shift``
(both at 1, both clocks at 40 ns). Capture runs with ``test_mode`` at 1 and
``scan_en`` at 0 at the shift clock. Its paths are the functional ones,
which are timed at 12 ns.

Scan is full apart from the first stage of each reset synchronizer. In the
base revision chain 0 holds 245 flops and each core chain 940 or 941, so a
load takes 941 shift cycles (37.6 us). The ECO revision stitches its 17 new
flops into chain 2, the one nearest to them, which then holds 957 flops: a
load takes 957 shift cycles (38.3 us), and the other chains keep their
flops and order. The SRAMs are neither written nor read in test
mode, so scan does not cover them, and the block has no memory test logic.

Frame DMA
---------

The DMA reads the previous blended frame into the prior stream and writes the
blended frame from the blend stream. Both use 64-bit AXI4-Stream, with rows in
order, TUSER on the first beat of the frame and TLAST on the last beat of each
row. FRAME_ROWS sets N, so each frame is 16N beats each way.

* The prior stream opens in the second cycle after the frame starts. Beats
  before the first one with TUSER are discarded and counted in
  DISCARDED_BEATS.
* After the 16N-th beat the prior stream stays closed until the frame has
  ended. By the schedule that is at least 50 slots (about 14,400 cycles).
* In the base revision prior TREADY falls only after the last beat of a row
  or of the frame, when the strip is full, and at a reset. It can stay low
  for about two slots at every tile-row boundary.
* From the ECO revision on, the DMA may send 8-beat read bursts. Prior
  TREADY then falls only after the eighth beat of a burst (a core reset
  aside) and rises only when the strip has room for the whole burst. Room is
  counted per half row, so at every tile-row boundary with a full strip the
  block takes beats 0..7 of one row about seven slots early and pauses after
  them (the specification, *ECO revision: 8-beat prior bursts*).
* With BYPASS the prior stream stays closed for the whole frame, so the DMA
  must not send a prior frame for it. A frame left waiting would be taken as
  the prior of the next frame that reads the stream.
* The first blended rows leave about 10,000 cycles after the frame starts,
  then 128 beats every tile row (16 slots, 4,608 cycles). The DMA may hold
  ``blend_tready`` low at any time. The output area holds two tile rows, and
  the engine then waits without loss.
* After a core reset the DMA starts over with a whole frame. The block
  discards what is left of the aborted frame until the next TUSER.

Detector
--------

The detector sends the envelope frame on the current stream, with the same
beat layout, TUSER and TLAST as the prior stream, and N rows as FRAME_ROWS
gives.

* The current banks are written only in cycles without a kernel read, and a
  two-beat buffer sits in front of them. Through the 272 SAD cycles of every
  slot the stream takes at most two beats, and about 16 in the gap that
  follows. TREADY can fall at any beat.
* At each tile-row boundary the stream can stay closed for about 850 cycles.
  At N = 512 a frame carries 8,192 beats in about 303,600 cycles, one beat in
  37, so the detector must buffer about 24 beats at that rate.
* The stream opens in the second cycle after the frame starts and discards
  beats until TUSER. After the 16N-th beat it stays closed until the frame
  has ended, by the schedule at least 34 slots (about 9,800 cycles).

The rates, pauses and latencies in these two sections are derived from the
schedule in the specification and are not measured yet.

Open items and known weaknesses
-------------------------------

No item is open in ``tb/pending``, and every revision is signed off on the
repaired RTL. These weaknesses are known:

* The flow's timer reads slew at the end of a long detoured wire far below
  sign-off's: 0.364 against 0.686 ns at a buffer behind 1,575 um of wire in
  run S17, with the two extractions within 6%. The base flow's ECO stage
  therefore repeats every net over 1 mm that crosses a bank gap, and
  shorter nets rest on the flow's 0.4 ns target.
* An and2_0 whose right edge abuts an o21ai_0 or a buf_1 breaks npc.2, which
  neither the placer nor the router sees (run S18). The base flow's ECO
  stage moves every and2_0 with a cell abutting on its right. Other pairs
  are known only where sign-off's DRC has met them.
* The flow's timer sees no transition on a constant, so its slew reports
  miss a tie net that repair has buffered, which sign-off reads (0.74 ns on
  one such net in run LP24). The low-power tree stage gives every load over
  100 um from its tie cell a tie cell of its own (record *LP19 to LP27*).
  The other revisions' flows are unchanged, and their sign-off runs pass.
* The metal revision misses its own slew target, so ``make
  metal-slew-target`` fails. In MC13 8 pins of changed nets are over 0.4 ns
  on the flow's extraction, the worst 0.530 ns on a released net, and
  sign-off reads none over 0.5 ns. The change's edit list estimates slew by
  a wire model that reads routed hops low (a 438 um hop estimated at
  0.400 ns read 0.621 ns at sign-off in MC12); its repeater chains now
  take the islands on the way, the longest hop 248 um. In release 1.2's
  layout 14 pins on four changed nets were over 0.4 ns, the worst 0.471 ns
  on a 436 um repeater hop where no island lies nearer. Two earlier attempts (record *MC1 to MC3*) gated the median
  registers' old next-state nets from islands up to 140 um away (1.55 ns)
  and used the flops' scan muxes.
* The metal revision's two new registers are spare flops renamed to the
  registers' names, which sign-off's equivalence needs. Which two follows
  the spare layout's islands, so the frozen table excepts the spare cells
  by pattern (every listed name must match a change), and the goals hold
  cells added and removed to two each and resized and moved to none. The
  metal stage releases the held signal nets that lie over a used spare's
  pin and routes them again with the changed nets (51 in MC13), since held
  wiring shut a spare's output in. A released net is routed again with no
  slew check but the stage's report: one came back at 793 um from 577 um
  and 0.530 ns on the flow's extraction (under 0.5 ns at sign-off).
* The spare revision is not the base flow. Up to placement it takes the
  fast revision's stages, and its trunk and ribs route without the wide rule
  (records *A1 to A6*). Its route stage holds capacity back at the centre
  gap's south mouth for the first detailed route, and its ECO stage routes
  detoured nets again, gives rib nets over 1.5 mm a twin stage, repairs
  capacitance with a 10% margin and sizes 2,088 cells down to reach 49.7%
  utilization from 50.5% (record *Release 1.4.1*). The repair on global
  routes finds over twice the slow pins of the fast layout on the same
  floorplan, for a cause not found. Six of its islands stand by the median
  registers for the first planned change.
* The fast and spare trees meet the insertion limit only through their ECO
  stages, which take pads and root buffers out of late taps and skip
  fanout stages on their way. Each skip loads the stage before with one
  more input (up to 0.06 ns on its other branches where fifteen were
  skipped in a trial), and the tree stage itself still builds branches over
  the limit (3.599 ns in W9, 3.604 ns in A17).
* Sign-off records the fast revision's mean clock arrival and holds no
  limit on the latest one, and reads its single-width ribs with about 9%
  more capacitance than the flow (run W5). In run W9 it read clk at
  3.698 / 0.433 ns and failed the electrical item at a rib stage's input
  (0.556 ns), the end of a 1,950 um wire; the ECO stage now moves that
  stage to the middle of the wire (run W11).
* The fast revision's trunk and ribs route at single width. Their RMS
  current leaves 12% of the technology LEF's limit at ff in the 0.14 um met2
  pin access of the worst rib (the specification, *Current in the trunk and
  ribs*). With the plan's rule of twice the width and spacing the router
  took 15% of their wire down to met1 and met2, and the clock insertion came
  to 3.769 ns (run L12). Without it they keep to met3 and met4 (2.4% on met1
  and met2), and the insertion was 3.454 ns in run W2 and 3.599 ns in
  run W9, and is 3.379 ns after the ECO stage in run W11. The base and ECO revisions keep the rule and its met1 and met2
  runs (run R8).
* The fast revision's output-row read register (``ord_rdata``) is left to
  the placer, not held at the centre of its bank row. Bands there missed the
  read by up to 2.0 ns and overflowed the channels (record *L1 to L14*).
* The fast revision's utilization is 49.4% against its ceiling of 50%
  (run W11), which leaves little room for a later change on this outline.
* One mutant survives in every revision: the lost reset of the sequencer's
  restart flag. A core reset that begins at the end of a CONTINUOUS frame
  keeps the flag for one cycle, and the flag then copies the shadow weights
  into the active table, which the next frame start copies again before the
  warp reads it, so no legal test can catch it. ``make
  restart-mutant-proof`` proves with the equivalence checker that the
  mutated sequencer equals the metal one outside reset and that the
  specification's four-cycle reset sets the same 307 register bits to the
  same values in both, the flag at 0. The checker's reset mode admits
  shorter resets and fails the whole claim in one job, so it is split, and
  the weight table's part rests on reading the RTL and a unit simulation
  (record *X1*). The directed tests (``make fast-mutant-test``,
  record *M1*) catch the two prepared-TREADY mutants. ``test=reset_glitch``
  drives a core reset pulse shorter than the specification's four cycles and
  checks only that no port takes a transfer while it is asserted. Extra
  benches do not count at a release, where the figures stay 93.3% / 95.0%.
* The fast revision's RTL changes registers of the output stream, the warp
  and the vector median, so its equality with the ECO revision's RTL rests
  on the locked bench (twelve runs at 10 ns), not on a proof.
* The strip slot checker (design review O1 and O2) reaches inside the
  design, which the sign-off bench may not, so it runs in its own build
  (``make slot-check``, ``make eco-slot-check`` and ``make
  fast-slot-check``, in CI and in ``make signoff``) and not in the sign-off
  command's bench, gate simulation or mutants.
* The base revision's clk insertion margin is 17 ps on the flow's own
  extraction and 139 ps on sign-off's, which reads its wide trunk and ribs
  with less capacitance, and its skew margin 43 ps on the flow's (run S20).
  Its early taps are padded on the routed database, and its output stream's
  control registers are held beside the blend pins. The capture registers
  of its prior banks 0 and 1 and current banks lie far from the read pins
  (770 to 1,200 um in run S3). The fast revision holds them beside the pins.
* The reset release paths that end at the synchronizers' test-mode bypass
  have no timing check in the functional models.
* The IR drop is fed at both ends of every met5 strap, with ideal supplies.
* The ECO's new flops all join chain 2, the nearest, so the ECO revision's
  longest chain is 16 flops longer than the base's and a scan load takes 957
  shift cycles instead of 941. The floorplan check judges the chain balance
  on the base's flops and lists the added ones.
* The router's antenna cells varied by a few cells between ECO runs on the
  same inputs (run E4), so the ECO's added count can move by a few cells
  against its limit of 150. The ECO stage's own report counts 139 added
  cells, the comparison and the sign-off command 137. The two are antenna
  diodes that the router placed (record *S4 and E6*).
