LP13 to LP17: closing the low-power revision
============================================

Run LP11 (release 1.3, sign-off run LP12) left three pins over the 0.5 ns
slew limit at ss, +0.030 ns of setup slack and 56.06 mW against the 56.0 mW
power goal. The record *Extraction of long wires* found that sign-off's
extraction gives a wire of a wide rule the default width's resistance, so
the route stage's wide nets read twice as resistive there, and that two of
the three pins end ``scan_en`` chains that the flow's slew reports read with
the controls held at their constants. These layouts take the wide rule off
every net, keep long nets to the low-resistance layers and read slew with the
controls free. All start from LP11's placement. Only the tree, route and ECO
stages change, and the figures below are the flow's own unless marked
sign-off.

Setup
-----

LP11's loss of setup did not come from the bank input buffers. The tree
stage's report is taken after them and read +1.344 ns. Global routing took
it to +0.428 ns, and the route stage's slew repair on extracted wires to
-0.313 ns, which the ECO stage mended to +0.030 ns. In LP13 the split comes
ahead of the tree's repair (0 pins then, 56 after the repair joins nets
again) and the tree stage still reads +1.350 ns. The worst setup paths by
class, from ``scripts/path_classes.tcl`` on the sign-off runs' timing at ss:

=========================  =================  =================
Class                      LP12 (ns)          LP16 (ns)
=========================  =================  =================
SRAM read, prior port 0    +0.104             +0.730
Kernel to array rows       +0.947             +1.704
Array internal             +1.348             +1.690
Warp and blend             +1.382             +1.844
Minimum tracker            +1.486             +1.752
Rotator to array rows      +1.620             +1.895
Whole design               +0.030             +0.730
=========================  =================  =================

LP12's worst path ran from ``u_prior_strip.return_pair[0]`` through 20
repeaters of the route stage to ``ord_rdata[48]``. LP16's worst is the port 0
read of prior bank 1 into ``ord_rdata[36]``, 1,300 um away.

LP13: long nets on met3 and met4
--------------------------------

Every signal net whose pins lie over 400 um apart (1,076 nets) was kept to
met3 and met4, and setup was repaired to 0.6 ns after the global-route slew
repair, which had taken it from +1.003 ns to +0.005 ns. Two stops came first:
antenna violations on four kept rib and gate nets after three repairs, and 25
nets over 0.6 ns where the antenna repair had chosen repeaters and load gates
for long met3 nets. With kept nets released, diodes and bridges by turns,
the layout routed::

    route: routed         setup   1.196 ns  hold   0.087 ns
    route: round 1, 1048 pins over 0.4 ns with the test controls free
    route: round 3, 227 pins over 0.4 ns with the test controls free
    route: repaired       setup  -1.338 ns

The slow nets spanned about 500 um and ran 1.8 to 2.2 mm. A net across a
bank row passes through a gap between banks, where met3 and met4 leave it
one vertical layer, and the full gaps sent it round. The first detailed
route also had 341 antenna violations against a handful in LP11.

LP14 and LP15: crossing nets free
---------------------------------

Long nets that cross a bank (312) were left to all four layers and 764 kept
to met3 and met4. Routing took 6 minutes against 22, with +1.237 ns of setup
and 205 slow pins. Each later round of slew repair stacked buffers ahead of
the long wires that it cannot cut on routed nets: 30 of them on the read path
above took setup to -3.539 ns. LP15 added the rows' ends to the ECO stage's
gaps and ended the rounds when one did not halve the count, and still ended
its rounds at -2.78 ns.

LP16: long wires to the ECO stage
---------------------------------

Nets with over 1 mm of wire are kept from the route stage's repair, and the
ECO stage puts a repeater at each mouth of the gap or row end that they
pass. 16 nets got repeater pairs, five of them at the west row end, as
``net26328`` of LP12 would have. A wire along a bank's edge, 0.8 um inside
its box, now counts as in the gap. The stage fails on any pin over 0.43 ns,
which is 0.5 ns on sign-off's reading of default-width nets (up to 4% more
resistance and 13% more capacitance). Sign-off passed every item but the
goal and the pending row that nothing failed under any more::

    route: repaired       setup   1.235 ns
    eco: power recovered  setup   0.782 ns  hold   0.094 ns
    PASS  electrical (sign-off, with the slew row taken out)
    PASS  slack       setup +0.730 ns, hold +0.087 ns
    OPEN  goals       logic_power_mw 56.803 (at most 56)
    clock_insertion: FAIL: ss_100C_1v60, clk insertion 3.516 ns over 3.500 ns

Power rose by 0.74 mW. The repeaters of every unit read 2 to 10% more
(12.685 to 12.996 mW at the top level), with 987 antenna diodes against 70.
Hold buffers fell from 1,211 to 557 (0.106 to 0.033 mW) with half the ECO
stage's hold margin. Power recovery above the 0.6 ns setup margin resized
196 cells, since it may not take a pin past the 0.4 ns slew target. Clock
power is 19.78 mW against 19.63 mW.

The latest clock pin comes 0.1 ns later than in LP11 (3.516 against
3.417 ns), through ``clock_gate_tap_12`` at 0.40 ns of slew. The trunk and
ribs reach ``clock_rib_91_b`` 83 ps later than in LP11. They route on met3
and met4, which the long nets now share.

LP17: gate tap drives
---------------------

The ECO stage sized gate taps over 0.35 ns of slew to ``clkbuf_8`` (24 taps):
insertion 3.508 ns, skew 0.556 ns. Sizing the buffers between gate taps and
their copies as well gave 3.541 ns, since a chain of two then set the latest
pin. Neither was kept, and the released flow is LP16's.

=====  ======================================  ===========  ============  ============
Run    Change                                  Setup (ns)   Slow pins     Verdict
=====  ======================================  ===========  ============  ============
LP11   wide long nets (release 1.3)            +0.030 s     3 over 0.5 s  electrical, goal
LP13   long nets on met3 and met4              -3.35        28 over 0.4   stopped
LP14   crossing nets free                      -3.54        36 over 0.4   ECO stage stops
LP15   row ends as gaps                        -2.78        2 over 0.4    ECO stage stops
LP16   long wires to the ECO stage             +0.730 s     none s        goal, own clock report
LP17   gate taps sized up                      +0.67        none          own clock report
=====  ======================================  ===========  ============  ============

An s marks sign-off's figure. Not run: pre-route repeaters at the gaps,
which would let crossing nets keep to met3 and met4 without detours, LP4's
larger gate copies, and a trunk kept clear of the long nets.
