L1 to L14: fast revision layouts
================================

Each run is ``make fast-layout fast-extract`` at 8 threads in the working
copy, from the stage that its change touched. Setup and hold are the flow's
own figures at ss_100C_1v60 and ff_n40C_1v95, from placement with ideal
clocks and after the tree with propagated clocks. The runs are grouped by
the fault they found.

Output registers and antennas (L1 to L4)
----------------------------------------

L1, the ECO sources on the base floorplan, routed with +0.197 ns, but the
repair on extracted wires then left -1.815 ns, and the ECO stage -2.442 ns,
at ``blend_tdata[46]``. Its register stood in the middle band, so the path
to the south pin crossed the south bank row through a gap, with 15 repeaters
and 5.6 ns from the clock pin. The finish stage also left two north bank
``din0`` pins over the antenna rule after three rounds of diodes (side area
ratio 560 and 759 against 400).

Port registers got bands along the south and west edges. In L2 the bands
were empty: the scan step makes every flop anew, so they are now drawn
after it. In L3 exclusive bands failed detailed placement (``cur_tready``
wider than its band, then 42 and 7 sites short), so the bands became
inclusive regions on whole rows, at least three registers wide. L4's south
band, as wide as the packed ``blend_*`` pins (75 um), overflowed global
routing at the south edge (1,761 tracks); at three times the pins' width it
overflowed by 2 tracks, in the north channel.

North channel (L5 to L9)
------------------------

With the array's adders (L5, 50.6% of the rows placed) global routing
overflowed by 913 tracks in the north channel, which the placer had filled
from end to end. A partial blockage stopped detailed placement (taps under
it count as misplaced), and bands of the north ports inside it could not
be placed (L6). A soft blockage, like those of the bank gaps, took the
overflow to 1 track (L7).

``ord_rdata`` was banded at the centre of each row's read pins. Port 0's
pins face the outer channels, so a band in the middle band sent bank 0's
reads round the bank (-0.497 ns, L7). Bands on the pins' side met the read
in the south (+0.73 to +2.22 ns) but overflowed the north channel by 305
tracks and left bank 7 at -0.775 ns (L8); the north band on the other side
of the row left bank 1 at -2.042 ns (L9). Without a band for the north half
(L10) placement gave +0.013 ns and global routing had no overflow.

Route and antennas (L10 to L12)
-------------------------------

L10 stopped in the route stage's wide-crossing step on a port among the
slew violators, which the base script reads as a pin. The fast revision's
route stage (``flow/fast/route.tcl``) is a copy with that fixed. L11 then
repaired to -0.526 ns at one endpoint (bank 1 to ``ord_rdata[53]``), which
the fast ECO stage now repairs on extracted wires, and the finish stage
again left a north bank's ``din0[21]`` over the antenna rule. In L12 each
macro input on a net that reaches several banks got its own buffer beside
the pin (44 buffers), and the finish stage's second round was clean. L12
routed with +0.147 ns setup and +0.082 ns hold, but failed the clock
report:

::

    clk        6690 sinks (20 macro pins)  insertion 3.769 ns  earliest 3.203 ns  mean 3.401 ns  skew 0.566 ns
    clock_insertion: FAIL: ss_100C_1v60, clk insertion 3.769 ns over 3.500 ns

Clock layers (L12 to L14)
-------------------------

The latest sinks were the minimum tracker's at the east end of the middle
band, behind five rib stages from trunk stage 0, 0.47 ns later than the
tree stage's estimate. The trunk and ribs carry a non-default rule of twice
the width and spacing, and the router handles a net with such a rule like a
signal net, so 15% of the base revision's trunk and rib wire ran on met1
and met2, in runs up to 479 um along the north bank row. A global route of
the base's tree without the rule put 2.3 mm of 88 mm there instead of
21.7 mm. The fast revision's tree stage (``flow/fast/cts.tcl``) takes the
rule off the trunk and ribs after building them, so they keep to met3 and
met4 at single width. In L13 the incremental route after repair overflowed
by 17 edges at the mouth of the gap between banks 0 and 2, next to the
south ``ord_rdata`` band; L14 drops that band too.

==========================================  ========  ========
Figure                                      L12       L14
==========================================  ========  ========
Setup after the ECO stage (ns)              +0.147    +0.430
Hold (ns)                                   +0.082    +0.074
clk insertion at ss, extracted (ns)         3.769     3.454
clk skew at ss (ns)                         0.566     0.334
axil_clk insertion at ss (ns)               3.365     3.495
Trunk and ribs on met1 and met2             15.2%*    2.4%
Utilization of the free area                49.8%     49.0%
==========================================  ========  ========

\* the base revision's figure, measured on its final layout; L12 had the
same rule.

L14's trunk and ribs have 2.60 mm of 107.6 mm on met1 and met2, most of it
pin access at the inverters. The wide rule that the plan asked for is given
up for this; the clock report passes at all three corners. axil_clk's root is
delayed to meet the core tree, which leaves its insertion 5 ps under the
limit.

The floorplan check's new comparisons were seen to fail: with one port of
L14's placed database moved by 2.76 um it stopped with ``port
blend_tdata[3] stands at met2 1123090 242, the reference at met2 1120330
242``, and with a ceiling of 45% it stopped with ``utilization 47.2% of the
free area, ceiling 45%``.
