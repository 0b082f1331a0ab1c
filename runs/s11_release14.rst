Release 1.4: the AXI4-Lite reset repair
=======================================

Two faults let a reset of the AXI4-Lite domain alone run a frame that no
START asked for. The write commit was guarded by BVALID, a port flop that
the port reset clears two axil_clk edges before the control reset clears the
write slots, so a write waiting for its response committed again, and a
second START edge queued a second frame. The sequencer kept a pending START
through a reset of the register file, which cleared START from view. The
locked bench's ``test=start_reset`` failed 14 times on the earlier RTL
("a frame started that was not asked for"). The repair (commit fc03ee4)
guards the commit with a response-pending flop on the slots' own reset and
brings the AXI4-Lite domain's synchronous reset into the sequencer as a
timed level that drops a pending start. The run then passes in every
revision, and its three open rows were removed.

Every revision carries the repair, so each was laid out again from its own
flow and judged again. Three layout faults were met on the way and mended at
their cause.

Spare islands out of reach (CI run at fc03ee4)
----------------------------------------------

The spare revision's floorplan check failed in CI on the repaired RTL's
placement::

    check_floorplan: FAIL: 1 other registers lie farther than 150 um from every island,
      the farthest u_cur_strip.p0_capture[1][14]$_DFF_P_ at 152.3 um from island 24

The cover had been judged from the islands' candidate centres, and an
island whose sites are taken moves along its rows by up to 60 um. Island 24
had moved that far. The islands are now measured again from their placed
centres, and registers left beyond their spacing less 5 um get further
islands (commit 9add27a). The same placement then takes 63 islands
(1,449 cells, 3.31% of the placed cells), farthest registers 94.8 / 144.9 um.

Base layout: the blend stream's input path (S11 to S15)
-------------------------------------------------------

The first base build of the repaired RTL (S11) stopped in its ECO stage,
with 7 of 16 repeated gap nets over the 0.4 ns target (0.406 to 0.429 ns),
and its route stage had ended at -1.492 ns of setup (TNS -37.58 ns)::

    routed         setup   0.286 ns  TNS     0.000 ns
    repaired       setup  -1.492 ns  TNS   -37.581 ns
    eco: a repeated net is still over 0.4 ns

The worst path ran from ``blend_tready`` through 22 cells into
``u_out_stream.load_total[2]``. The placer had put the output stream's
credit counters at the west edge (x = 46 to 74 um), beside the prior strip's
ordered reads, 1,100 um from the blend pins at the south centre. The path
crossed the south bank row through the centre gap, which the prior stream's
input registers and the clock trunk fill, and two rounds of slew repair on
routed wires left 13 repair buffers on it, ten of them at the gap's
mouths. The slow gap repeaters had the same cause: the pairs at the centre
gap were legalized up to 90 um apart and their wire ran 650 to 685 um.

=====  ====================================================  ============  ===========================
Run    Change (base flow)                                    Setup (ns)    Result
=====  ====================================================  ============  ===========================
S11    none (first build of the repaired RTL)                -1.492        ECO stage stopped
S12    buf_16 for the repeater that drives the gap wire      -1.505        repeaters at 0.33 ns
S13    setup repair after each slew repair on routed wires   -0.320        setup missed
S14    blend_tready's registers beside the blend pins        none          global route overflow
S15    as S14 without the 64 data registers                  +0.353        clk skew 0.617 ns
=====  ====================================================  ============  ===========================

S12 and S13 ran the route or ECO stage alone on S11's databases, and
neither removed the detour, so neither was kept. In S14 the 91 registers
that ``blend_tready`` reaches within eight cells were held to an inclusive
region in the south channel beside the blend pins. The 64 data registers
then drew their sources across the south row, and global routing overflowed
118 tracks at the gap east of bank 0. S15 holds the 27 control registers
alone (commit 531e082): setup +0.441 ns at placement against +0.077 ns,
+0.370 ns after routing, +0.353 ns after the ECO stage, no gap net over the
target. The fast, spare and low-power layouts hold their port registers in
bands of their own and skip the region.

Base layout: clock skew (S15 to S17)
------------------------------------

S15 failed its own clock report on extracted wires::

    clk   6604 sinks (20 macro pins)  insertion 3.483 ns  earliest 2.866 ns  skew 0.617 ns
    clock_insertion: FAIL: ss_100C_1v60, clk skew 0.617 ns over 0.600 ns

Four taps had their earliest sinks 0.56 to 0.62 ns ahead of the latest, the
tree stage having rounded their pads down to whole pads short of the
target. S16 rounded the pads to the nearest in the tree stage instead, which
changed every later stage: 40 slow gap nets after routing, setup -0.877 ns,
and the ECO stage stopped. That change was dropped. S17 mends the balance
in the ECO stage on the routed database (commit 01c7ab7): a tap whose
earliest sink comes more than 0.55 ns ahead of the latest clk sink gets
clkbuf_2 pads beside it, as many as keep its own latest sink below the
latest. On S15's routed database four taps took one pad each::

    eco: routed         clk insertion 3.482 ns  earliest 2.866 ns  skew 0.616 ns
    eco: tap clock_gate_copy_25: sinks at 2.866 to 2.876 ns, 1 pads
    eco: after          clk insertion 3.482 ns  earliest 2.926 ns  skew 0.556 ns

Setup stayed at +0.353 ns. The layouts whose taps all lie within the target
are left as they were.

Base layout: sign-off's electrical and DRC items (S17 to S20)
-------------------------------------------------------------

The whole sign-off run of S17 (commit 01c7ab7) failed one pin of its
electrical item::

    fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew27340/A 0.6863 ns (at most 0.5)

The flow read 0.364 ns there. The net runs 1,575 um round the full centre
gap for a span of about 500 um, and the two extractions of it agree within
6% (0.294 against 0.278 pF, 1,901 against 1,844 ohm), so the gap lies in
how the flow's timer carries slew along a long wire. The ECO stage had not
chosen the net, since it picks nets by the flow's slew. Nets with over
1,000 um of routed wire that cross a gap now get the repeater pair at its
mouths as well (commit 7f6611c). In S18 that was this one net, and its load
then read 0.026 ns in the flow. S18's sign-off run passed every item but
DRC::

    fail rule/npc.2: 4 of 'npc.2 : min. npc spacing ...' at (1931.92, 1102.76) ...

Each marker sat where an and2_0's right edge abuts another cell, an o21ai_0
three times and a buf_1 once, a pair that neither the placer nor the router
sees. Every legalization already keeps a site clear at the left edge of
and2_0. The ECO stage now moves every and2_0 that has a cell abutting on its
right to a place with a site clear on both sides and routes its nets again.
Its first version (S19, commit 58372e5) set the right padding in place of
the left one and then cleared it, so the finish stage's placement check
stopped on 30 cells that abutted a moved and2_0 on its left. With both
edges padded and the left padding restored (commit 708d378), 49 cells move,
setup stays at +0.352 ns and skew at 0.556 ns. That is S20, the released
base layout.

ECO revision (E13 to E16)
-------------------------

The burst ECO on S18's base (E13) passed its own checks, the clock report
among them, and failed sign-off's electrical item on five pins, the worst
0.541 ns at ``load_slew27351/A``. The stage's own report gave the same
count::

    pins over the slew target of 0.4 ns: 44, over the limit of 0.5 ns: 5

Its three rounds of driver growth on extracted wires had still grown three
cells in the last. With the rounds run until no driver grows (commit
3cbeb0d), the ECO on S20 (E14) still left three pins at 0.54 ns, all on the
net of the write control's ``wr_beat[2]`` register, a base cell already at
``sdfxtp_4``, and only new cells were buffered. With base cells buffered as
well (commit 93ba1e5), E15 left no pin over 0.5 ns on the stage's own
extraction, and sign-off's electrical item read four at 0.518 ns::

    fail slew/func/ss_100C_1v60: 4 pins over; worst u_prior_strip.eco_burst_cone_2_21/B2 0.5184 ns (at most 0.5)

A cell at its largest drive is now buffered once its pin reads over
0.45 ns (commit d8a4cda). That is E16.

Spare layout (A12 to A15)
-------------------------

The spare flow's first layouts of the repaired RTL did not route.

=====  ===================================================  ==========================================
Run    Layout                                               Result
=====  ===================================================  ==========================================
A12    CI at fc03ee4, 57 islands                            floorplan check, 152.3 um
A13    63 islands (spacing less 5 um), commit 01c7ab7       539 violations after the first detailed
                                                            route, antennas left, stage stopped
A14    58 islands (spacing), commit 7c6c31e                 107 violations after the first detailed
                                                            route, 1,319 to 1,448 after slew repair
A15    A14 with 40% less global-route capacity at the       first detailed route clean, then 280
       centre gap's south mouth (trial)                     repair buffers overflowed the gap (247%)
A16    A15 with nets over 1 mm held from slew repair on     route stage clean at +0.705 ns;
       routed wires, commit fb8da9c                         own checks fail (clk 3.628 ns, 50.5%)
=====  ===================================================  ==========================================

The violations of A13 and A14 lie at the south mouth of the centre gap
(x 1,075 to 1,175 um, y 0 to 100 um), where the prior stream's pins, the
blend stream's output band and the clock trunk meet, and where cell density
is only 32 to 35%. Slew repair on routed wires found 198 slow pins in A15,
most of them on nets through that gap, and its buffers there overflowed the
incremental global route::

    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill,
      up to 247% near (1090.2, 165.6) um

Release 1.3.1's spare layout (A11) routed through the same gap. The RTL
change is far from it, so the difference is the placement's. The spare
route stage now sets two options of the shared route stage (commit
fb8da9c): 40% of the capacity in the gap's south mouth is held back for the
first route, and nets with over 1 mm of wire are held from slew repair on
routed wires, for the ECO stage to repeat at the gaps that they cross, as
the low-power flow does. In A16, 62 nets were held, 59 of them were then
routed at twice the width, and the route stage ended clean. A16 misses two
own targets, clk insertion at 3.628 ns on the flow's extraction and the
utilization ceiling at 50.5%, and sign-off by hand (``--record``) failed
its electrical item::

    fail slew/func/ss_100C_1v60: 13 pins over; worst load_slew26836/A 0.9071 ns (at most 0.5)
    SIGNOFF FAIL bayadere_spare (not signed off): 27 passed; failed: electrical

Held from slew repair, nets over 1 mm that cross no gap were left to the
ECO stage, which repeats only those that cross one, and the wide rule that
the route stage gave the slow ones is priced at the default width by
sign-off's extraction. The spare layout needs repeaters on those nets, which
was not run.

Fast revision (W8 and W9)
-------------------------

The fast flow takes the base revision's ECO stage. W8 (commit 58372e5)
stopped in its finish stage on the padding check (129 cells), for the same
cause as S19. W9 (commit 708d378) passed its floorplan check (49.5%
utilization), scan shift through all eight chains, the reset check, the slot
checker and the hand-off views (5.8 ps from flat timing at most), and failed
its own clock report at ss on the flow's extraction::

    clk        6690 sinks (20 macro pins)  insertion 3.599 ns  earliest 3.229 ns  skew 0.370 ns
    balance  axil_clk insertion less clk insertion -0.616 ns

Its latest sinks, minimum tracker registers, sit behind five rib stages
from the trunk and a tap with two levels of tree below it. On sign-off's
SPEF clk reads 3.698 / 0.433 ns. make stops at the clock report, so the
sign-off command ran by hand with ``--record``::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 1 pins over; worst clock_rib_124_a/A 0.5563 ns (at most 0.5)
    SIGNOFF FAIL bayadere_fast (not signed off): 27 passed; failed: electrical

The slow pin is the input of the last rib stage on the way to those sinks.
The fast tree was not reworked in this release.

Low-power revision (LP29)
-------------------------

The low-power flow keeps its own route and ECO stages and took none of the
fixes above but the islands. LP29 passed every own check and its sign-off
run::

    SIGNOFF PASS bayadere_lp: 28 passed
    logic_power_mw 55.453   clock 17.221   sequential 17.295   combinational 20.937
    setup_slack_ns 1.315248 (ss)   hold_slack_ns 0.10441 (ff), 0.425 (ss)
    clock_slew_ps 125.824   power_mw 132.491   ir_drop_pct 0.360

The standard cells take 55.45 mW against LP28's 53.69 mW, still within the
56.0 mW goal and 0.05 mW inside the 55.5 mW aim. The layout has 670 gate
copies behind 64 gate taps and 46 rib stages, 55 islands (1,265 spares,
2.94%, farthest registers 97.2 / 149.0 um) and 46.3% utilization. Its clock
report gives clk 3.274 / 0.489 ns and axil_clk 3.286 / 0.051 ns at ss on the
flow's extraction, and 3.364 / 0.564 ns and 3.273 / 0.054 ns on sign-off's
SPEF (1.936 / 0.381 ns at tt there). Its six long nets over 700 um read
0.392 ns at worst in the flow and 0.413 ns in sign-off.
``make lp-power-table`` compares the metal and low-power revisions by unit
and needs the metal revision's sign-off run, which this release has not, so
it was not run.

Procedure
---------

Every layout was built in one clean clone with an empty build folder and
home, at 8 threads, brought forward commit by commit as the faults above
were mended. A stage ran again only where its inputs had changed. The
low-power layout was made at commit 7c6c31e, and no later commit changes
its inputs. The base, ECO and fast layouts come from the commits named in
the verdicts, and the later commits change only the ECO revision's and the
spare layout's stages and the documents. The checks in
``make signoff-...`` ran on each layout, and sign-off ran with ``--record``.
Only one whole sign-off ran at a time. No release run (``--release``) was
made.

Verdicts
--------

=====  ===========  ==================================================  ========
Run    Revision     Verdict                                             Commit
=====  ===========  ==================================================  ========
S20    base         SIGNOFF PASS, 28 passed                             708d378
E16    ECO          SIGNOFF PASS, 29 passed                             d8a4cda
W9     fast         SIGNOFF FAIL, 27 passed, electrical; own clock      708d378
                    report fails
A16    spare        SIGNOFF FAIL, 27 passed, electrical; own clock      fb8da9c
                    report and utilization fail
MC9    metal        SIGNOFF FAIL, frozen and electrical; own clock      fb8da9c
                    report and slew target fail
LP29   low-power    SIGNOFF PASS, 28 passed                             7c6c31e
=====  ===========  ==================================================  ========

Metal revision (MC9)
--------------------

The metal change was made on A16 and passes the metal revision's benches,
the MOTION_OFF tests and the reset check. Its own clock report fails with
the spare layout's 3.628 ns, and ``make metal-slew-target`` fails with
0.555 ns on the changed nets (71 nets). Sign-off by hand (``--record``)
failed its frozen item, since the configuration's exceptions name the spare
flops that release 1.2's change renamed (``spare_45_00``) and this layout's
change took others (``spare_48_01``), and its electrical item on the spare
layout's long nets (15 pins, worst 0.908 ns).

Base revision (S20)::

    SIGNOFF PASS bayadere: 28 passed
    setup_slack_ns 0.63988 (ss)   hold_slack_ns 0.07924 (ff), 0.434 (ss)
    power_mw 144.26   ir_drop_pct 0.428   synth_cells 26155

Its own clock report gives clk 3.483 / 0.557 ns and axil_clk
3.120 / 0.026 ns at ss on the flow's extraction, and 3.361 / 0.530 ns and
3.126 / 0.032 ns on sign-off's SPEF. Utilization is 44.8%, and scan shift
passes through all eight chains.

ECO revision (E16)::

    SIGNOFF PASS bayadere_eco: 29 passed
    setup_slack_ns 0.6382 (ss)   hold_slack_ns 0.0790 (ff), 0.434 (ss)
    eco_burst: cells added: 133 (17 flops), removed: 18, resized: 48, moved: 30
    eco_burst: pins over the slew target of 0.4 ns: 35, over the limit of 0.5 ns: 0

The comparison with the base's final DEF counts 133 added and 30 moved
cells against the limits of 150 and 300, and the frozen check passes. The
ECO keeps the base's tree: clk 3.483 / 0.557 ns on the flow's extraction and
3.362 / 0.531 ns on sign-off's SPEF.
