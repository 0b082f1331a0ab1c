LP19 to LP27: shared ribs
=========================

Run LP16 (release 1.3.1's first build, sign-off run LP18) left the
low-power revision 0.80 mW over its power goal (56.80 mW against 56.0) and
its latest clock pin 16 ps over the 3.5 ns insertion limit on the flow's
extraction (3.516 ns, 3.578 ns on sign-off's). Both came from the ribs
between the trunk and the taps. These layouts change the tree stage and,
from LP23 on, the ECO stage. All start from release 1.3.1's
placement, and the figures are the flow's own unless marked sign-off.

Cause
-----

Each tap had a rib chain of its own from its trunk stage. Trunk stage 0
fed 115 taps and gate taps through a tree of branch stages with a fanout
of five, all at the stage's place, and each chain then ran its own wire,
so up to 29 rib wires ran side by side east along the middle band. The
latest registers (the minimum tracker's, at the east edge) sat behind two
branch stages and two ribs, 0.77 ns of it in branch stages that moved the
clock nowhere. The 92 rib stages and their nets took 13.4 pF on the
flow's extraction and 5.9 mW of the 19.8 mW of clock power.

A tree-stage report of LP16's rib tree, with the arrival at each tap's
input before its pads::

    trunk 0, 2 branch stages, 2 ribs   12 taps   2.499 to 2.560 ns
    trunk 0, 2 branch stages, 1 rib    57 taps   1.954 to 2.280 ns
    trunk 0, 3 branch stages, no rib   26 taps   1.881 to 1.989 ns
    trunk 1, 2 branch stages, 1 rib    11 taps   2.230 to 2.448 ns

Fix
---

* Taps share rib stages along their routes. A stage stands every trunk
  step along a route, and a tap whose route passes within 100 um of a
  stage one step further takes it. Taps in the trunk stage's zone are laid
  first, far ones first, and a tap across a crossing takes the way that
  shares most stages among those up to a tenth longer than its shortest.
* A stage's items (next stages and taps) go on it while they fit its
  fanout of ten and two trunk steps of wire, counting 100 um for a stage's
  input and 15 um for a tap's. Beyond that, a second output inverter on
  the stage's input takes half of them, and then branch stages take the
  rest in groups of neighbours, each at its group's centre or as far
  towards it as the wire allows. The items with most stages beyond them
  stay on the stage, where the depth is counted as the items would be
  distributed.
* The next trunk stage is one of the trunk stage's items, and the gate
  taps are rib items in their own right, where they had shared their
  plain tap's input unseen by the rib tree.
* Gate taps are clkbuf_8 on clock nets, which repair leaves alone.
* The AXI4-Lite pads stand at its tree's root.
* The ECO stage's last rounds repeat slow nets across gaps first.
* A tie cell serves only loads within 100 um of it.
* The ECO stage splits a gate copy whose clock pins read over 0.24 ns at ss.

Runs
----

The tree trials on LP16's placement, with the estimated insertion at ss at
the tree stage (LP16: 3.275 ns):

===========================================================  ===========  ==========
Tree                                                         Rib stages   Insertion
===========================================================  ===========  ==========
shared stages, branch stages at the stage                    41           3.313 ns
branch stages at their groups' centres                       39           3.371 ns
taps across crossings take the way that shares most          41           3.479 ns
fanout of ten, pin loads counted                             28           3.264 ns
gate taps as rib items (LP19)                                50           3.217 ns
two trunk steps of wire a stage                              50           3.487 ns
second output inverter (LP20 to LP22)                        41           3.085 ns
gate taps on clkbuf_8, tie cells beside their loads (LP25)   41           3.032 ns
===========================================================  ===========  ==========

LP19 stopped in the ECO stage with 14 pins over 0.43 ns. The shared stages
drove up to 2.5 trunk steps of wire, and their inputs read 0.44 to 0.50 ns
on extracted wires (``clock_rib_0_b/Y`` 0.48 ns), which repair may not
touch. Its rib nets took 5.1 pF. The limit became two steps, which put the
east ribs behind one more branch stage, and the second output inverter took
that back.

LP20 passed sign-off's electrical, slack and clocks items in a probe run
(``--only``), with 53.40 mW of logic power (clock 16.57, sequential 17.27,
combinational 19.57 mW). The project's clock report failed its balance,
since the AXI4-Lite tree's last pad, at the port, drove the 480 um to the
tree's root at 0.83 ns of slew, and the ECO stage's larger pad took that
tree 0.68 ns ahead of the core tree (at most 0.6 ns). LP21 put the pads at
the root (AXI4-Lite 3.213 ns), and its latest register came behind a
buffer that the route stage's repair had put on a gate tap net, 0.46 ns
later, at 0.602 ns of skew. LP22 kept gate tap nets from repair, as clock
nets, and let the ECO stage size slow gate taps up. The 13 larger taps took
their registers 0.15 ns ahead of their pads, at 0.618 ns of skew. From
LP23 on, every gate tap is clkbuf_8 from the tree stage, so the pads allow
for it.

LP23 stopped in the ECO stage with 5 pins over 0.43 ns. A final round's
repair had buffered a net on its driver's side in the south channel, and
its wire ran 1,755 um round the full centre gap to a load 520 um away.
LP24 repeats slow nets across gaps in every final round before repair, and
passed the ECO stage and the project's clock report. Its sign-off run (a
probe, not recorded) failed the electrical item on one net::

    fail slew/func/ss_100C_1v60: 7 pins over; worst load_slew26968/A 0.7414 ns (at most 0.5)
    logic_power_mw 53.513   clock 16.798   sequential 17.262   combinational 19.453
    setup_slack_ns 1.0897   hold_slack_ns 0.0993   clock_slew_ps 113.697

All seven pins lie on one constant. Synthesis gave the two reset
synchronizers' D inputs and one load in the south-east one tie cell,
placed in the south channel, and repair strung it through four buffers
across the die. The flow's timer sees no transition on a constant and read
0.29 ns at that pin, sign-off 0.74 ns. It was the same net as LP16's
worst long net (``load_slew26192/A``, 0.435 ns on sign-off's extraction).
LP25 gives each load over 100 um from its tie cell a tie cell of its own
(five loads) before the tree.

LP25 to LP27
------------

LP25 gave five loads a tie cell of their own and passed the ECO stage and
the project's clock report (clk 3.276 / 0.479 ns at ss). The release
build's sign-off run on its layout (LP26, byte-equal) passed the electrical
item and failed the clocks item, and was stopped there::

    fail slew/func/tt_025C_1v80: 152.3 ps (at most 150), u_prior_strip.buffer_data[4][33]$_DFFE_PP_/CLK; 8 of 6957 pins over

The eight pins are one gate copy's registers, eight within 80 um as the
tree stage groups them, whose net was routed with 157 um of wire (0.054 pF)
by the south row's centre gap, where the channel is full. The copy read
0.271 ns at ss on the flow's extraction, and the next copies 0.250 and
0.225 ns. LP24 had routed the same copy shorter. LP27's ECO stage gives
every copy over 0.24 ns at ss (about 0.135 ns at tt) a second copy beside
the half of its registers away from it, on the same enables and gate tap.
It split two copies, and the worst copy then read 0.226 ns at ss and
0.131 ns at tt. A first form of the split, which moved the registers
farthest from the copy, left the new copy 0.148 ns at tt, since those
registers lay on both sides of it.

=====  ==================================  ==========  ==========  ========================
Run    Change                              clk (ns)    Skew (ns)   Verdict
=====  ==================================  ==========  ==========  ========================
LP16   separate ribs (release 1.3.1)       3.516       0.467       goal, own clock report
LP19   shared ribs, 2.5 steps a stage      n/a         n/a         ECO stage stops
LP20   second output inverter              3.273       0.452       own balance 0.679 ns
LP21   AXI4-Lite pads at the root          3.407       0.602       own skew
LP22   gate tap nets kept, ECO sizing      3.275       0.618       own skew
LP23   gate taps on clkbuf_8               n/a         n/a         ECO stage stops
LP24   gap repeaters in final rounds       3.285       0.494       electrical (sign-off)
LP25   tie cells beside their loads        3.276       0.479       clocks at tt (LP26)
LP27   gate copies split                   3.276       0.479       see release record
=====  ==================================  ==========  ==========  ========================

The clk columns give the project's clock report at ss on the flow's
extraction. The release build of LP27's flow is recorded in *Release 1.3.1
with shared ribs*.

Sign-off figures by layout
--------------------------

Logic power is given as its total and its clock, sequential and
combinational classes, setup at ss and hold at ff, both with OCV, and the
slowest clock pin at tt. Only the runs named took sign-off's figures. The
other layouts stopped in the flow or failed the project's clock report, and
their sign-off figures were not measured.

==================  ==============================  =========  =========  ==============  ================================
Layout (sign-off)   Logic power (mW)                Setup      Hold       Clock pins, tt  Electrical
==================  ==============================  =========  =========  ==============  ================================
LP11 (LP12)         56.06 (19.63 / 17.27 / 19.15)   +0.030     +0.131     under 150 ps    fails, 3 slew pins
LP16 (LP18)         56.80 (19.78 / 17.31 / 19.72)   +0.730     +0.087     119.6 ps        passes
LP20 (probe)        53.40 (16.57 / 17.27 / 19.57)   +1.208     +0.102     115.3 ps        passes
LP24 (probe)        53.51 (16.80 / 17.26 / 19.45)   +1.090     +0.099     113.7 ps        fails, 7 pins on one tie net
LP25 (LP26)         not reached                     passes     passes     152.3 ps        passes
LP27 (LP28)         53.69 (16.84 / 17.27 / 19.57)   +1.519     +0.100     121.0 ps        passes
==================  ==============================  =========  =========  ==============  ================================

LP20's probe ran the electrical, slack and clocks items, and the power item
alone in a second run. LP24's probe was a whole run without the record.

The worst setup paths by class, from ``scripts/path_classes.tcl`` on the
sign-off runs' timing at ss (LP16's column from record *LP13 to LP17*):

=========================  =================  =================
Class                      LP16 (ns)          LP28 (ns)
=========================  =================  =================
SRAM read, prior port 0    +0.730             +1.906
Kernel to array rows       +1.704             +1.888
Array internal             +1.690             +1.752
Warp and blend             +1.844             +1.806
Minimum tracker            +1.752             +1.882
Rotator to array rows      +1.895             +1.778
Whole design               +0.730             +1.519
=========================  =================  =================

LP28's worst path runs from ``u_prior_strip.in_user`` to
``u_prior_strip.cmd_data[36]`` through 38 stages, in none of the classes
above.
