C1: insertion delay on extracted wires
======================================

Up to S2 the clock report timed the final layout on placement estimates,
which gave clk an insertion of 3.318 ns and axil_clk 3.351 ns at
ss_100C_1v60, about 0.15 ns inside the limit. The detector and the DMA
balance their port flops to the routed block's insertion, so it is now
measured on extracted wires.

A new layout stage, ``make extract``, reads ``final.odb``, sets the kit's
contact resistances as the ECO stage does, and writes ``final_max.spef``,
``final_min.spef`` and ``final_nom.spef`` with the kit's max, min and nom
rules. ``make final-clock-report`` reads them one corner a session: max at
ss_100C_1v60, nom at tt_025C_1v80 and min at ff_n40C_1v95. It fails if a
file is missing or leaves a clock net without parasitics. Placement
estimates are kept for the trial tree on ``5_cts.odb`` and refused on a
routed database. Insertion and skew are held to 3.5 ns and 0.6 ns at
ss_100C_1v60. The balance is now the difference of the two insertions, not
of their mean arrivals, and is held to 0.6 ns at every corner.

``make extract final-clock-report`` on commit b3b5078 extracted the layout
of S2 without rebuilding any earlier stage, and the report failed at the
slow corner::

    corner   ss_100C_1v60, parasitics extracted, build/pnr/final_max.spef
    macros   10 with 20 clock pins, all among the sinks
    clk        6604 sinks (20 macro pins)  insertion 3.637 ns  earliest 3.141 ns  mean 3.371 ns  skew 0.496 ns
    axil_clk    246 sinks (0 macro pins)  insertion 3.412 ns  earliest 3.384 ns  mean 3.402 ns  skew 0.028 ns
    balance  axil_clk insertion less clk insertion -0.224 ns
    clock_insertion: FAIL: ss_100C_1v60, clk insertion 3.637 ns over 3.500 ns
    clock_insertion: PASS at tt_025C_1v80 (balance <= 0.6 ns; insertion and skew are held at ss_100C_1v60)
    clock_insertion: PASS at ff_n40C_1v95 (balance <= 0.6 ns; insertion and skew are held at ss_100C_1v60)

The estimates at tt_025C_1v80 and ff_n40C_1v95 below come from a one-off
run of the estimating report at those corners, since the report no longer
estimates a routed layout. All figures are in ns.

==============  ========  ===================  ===================  ==============  ==============
Corner          Clock     Estimated insertion  Extracted insertion  Estimated skew  Extracted skew
==============  ========  ===================  ===================  ==============  ==============
ss_100C_1v60    clk       3.318                3.637                0.248           0.496
ss_100C_1v60    axil_clk  3.351                3.412                0.006           0.028
tt_025C_1v80    clk       1.988                2.024                0.230           0.263
tt_025C_1v80    axil_clk  1.875                1.871                0.008           0.012
ff_n40C_1v95    clk       1.423                1.363                0.218           0.183
ff_n40C_1v95    axil_clk  1.272                1.242                0.008           0.012
==============  ========  ===================  ===================  ==============  ==============

==============  =========  =========
Balance         Estimated  Extracted
==============  =========  =========
ss_100C_1v60    +0.032     -0.224
tt_025C_1v80    -0.113     -0.153
ff_n40C_1v95    -0.151     -0.121
==============  =========  =========

The balance is axil_clk's insertion less clk's.

At ss_100C_1v60, 495 of the 6,604 clk sinks arrive after 3.5 ns. All of
them hang from trunk stage 0 through chains of four rib stages, in eight
clusters:

==========================================  =====  ===========
Ribs after clock_trunk_0, then the tap      Sinks  Latest (ns)
==========================================  =====  ===========
48, 49, 53, 55, clock_gate_copy_63          70     3.637
48, 56, 60, 61, clock_gate_copy_65          80     3.604
48, 70, 71, 73, clock_tap_64                55     3.583
77, 78, 79, 80, clock_tap_68                68     3.546
48, 70, 71, 72, clock_gate_copy_60          70     3.528
48, 56, 60, 62, clock_gate_copy_61          70     3.525
77, 91, 96, 97, clock_tap_75                54     3.519
48, 49, 53, 54, clock_gate_copy_46          28     3.502
==========================================  =====  ===========

One SRAM clock pin is over, prior bank 5 clk1 at 3.557 ns (3.225 ns
estimated), behind tap 64. Prior bank 7 clk1 reads 3.496 ns and bank 6
clk0 3.487 ns. Along the path to the latest sink, a flop of SAD row 2, the
rising arrival at the input of each stage grows as follows:

=================================  ===========  =========  =========
Stage input                        Wire before  Estimated  Extracted
=================================  ===========  =========  =========
clock_rib_48_a (after trunk 0)     1,051 um     0.754      0.858
clock_rib_53_a                     65 um        1.382      1.500
clock_rib_55_a                     718 um       1.716      1.896
clock_pad_63_122922                730 um       2.075      2.339
clkbuf_0_clock_tap_net_63          14 um        2.627      2.922
sink, after two leaf levels        162 um       3.291      3.637
=================================  ===========  =========  =========

The rib nets carry the trunk's double-width rule on met3 and met4, but the
router took several of them down to minimum-width met1 and met2 for most of
their length, where the estimates price every clock wire on met3. Each of
the eight late clusters has one such rib on its way:

=====================  ================  ==========
Rib net                On met1 and met2  Routed
=====================  ================  ==========
``clock_rib_79_net``   778 um            845 um
``clock_rib_60_net``   693 um            736 um
``clock_rib_53_net``   622 um            718 um
``clock_rib_71_net``   569 um            822 um
``clock_rib_91_net``   516 um            644 um
=====================  ================  ==========

Over all rib nets, 12.7 of 85.0 mm lie on met1 and met2. Extracted with the
max rules, ``clock_rib_53_net`` carries 0.162 pF and about 1.2 kohm, which
takes 0.146 ns from driver to load and leaves a slew of 0.338 ns at the
next inverter, against 0.064 ns and 0.212 ns on estimates. Of the 0.35 ns
gained on the path above, the first trunk step adds 0.10 ns, the short ribs
0.01 ns, the two long ribs 0.15 ns, the pad and the clock gate 0.03 ns and
the leaf levels 0.05 ns. The nom and min rules give these wires 10 to 20%
less capacitance and 20 to 40% less resistance than the max rules, so
tt_025C_1v80 and ff_n40C_1v95 stay within 0.06 ns of their estimates.

The S2 sign-off run extracted the same layout (its DEF is identical) with
the same rules and contact values in its own engine. Read by the same report, its files give
clk 3.483 ns with a skew of 0.383 ns at ss_100C_1v60. Its rib nets carry a
median 11% less capacitance than the flow's, up to 47% less
(``clock_rib_53_net`` 0.102 pF against 0.162 pF), and its leaf nets 17%
less. On long signal nets the flow's extraction reads below sign-off's (see
*First routed design*), so the two engines differ in both directions. The
insertion thus lies between 3.48 and 3.64 ns, depending on the extraction,
against 3.5 ns. The report holds the flow's own extraction to the limit,
so the tree was changed (run R8).

The report was seen to fail on bad inputs, each with exit code 1: without
``final_nom.spef`` beside the database (before any corner is timed), with
``clock_rib_53_net`` cut out of ``final_nom.spef``, with estimated wires
asked for on ``final.odb``, with ``SKEW_LIMIT=0.4`` at ss_100C_1v60 and with
``BALANCE_LIMIT=0.1`` at tt_025C_1v80. The trial tree still passes on
estimates (clk 3.395 ns, skew 0.247 ns, balance -0.045 ns), which this run
shows to be no bound for the routed tree.

Not checked:

* The SRAMs have typical views only, so their clock pin loads and every
  figure at an SRAM pin are estimates.
* The figures include the constraints' 5% late derate, as the estimates
  did. Skew is the spread of sink arrivals, not sign-off's skew between
  registers joined by a path.
* The report cannot tell a SPEF of an earlier layout from a current one.
  The extract stage's stamp keeps the files in step with ``final.odb``.
* Why the router left the rule's layers on those ribs is not known. R8
  marks the rib nets as clock nets, which did not change it.
* The stage and the report were run on one other folder, holding the same
  database. No second layout exists yet.
