R8: clock padding for extracted ribs
====================================

Run C1 measured the routed tree on the flow's own extraction and found clk's
latest sink at 3.637 ns against the 3.5 ns limit at ss_100C_1v60. The
latest sinks sat behind taps that the tree stage had padded. The padding
raises every tap's mean arrival to that of the latest tap, on placement
estimates. Routed ribs read up to 0.35 ns slower than their estimate, so a
tap with long ribs and a pad ended up as the latest. C1 also showed trunk
stages 2 and 3 driving nothing but each other.

Changes in the tree stage:

* Taps are padded to within 0.15 ns of the latest tap, not to its mean.
  The skew limit of 0.6 ns leaves room for that.
* A trunk stage past the last one that feeds a tap is removed (stages 2 and
  3, four cells).
* Trunk and rib nets are marked as clock nets. This was meant to keep them
  on met3 and met4, but 13.3 mm of the 87 mm of trunk and rib wire still lie
  on met1 and met2, against 12.9 mm before.

Each trial rebuilt the layout from the tree stage and ran the extract stage
and the clock report. The allowance of 0.2 ns left a padded tap with long
ribs as the latest sink and widened the skew past its limit. The trials
at 0.12 and 0.15 ns ran with six threads and the final build with the
flow's eight, which gave the same figures for 0.15 ns.

=========================  =========  ======  ========  ======  =====
Layout                     Insertion  Skew    Balance   Setup   Hold
=========================  =========  ======  ========  ======  =====
C1 (S2's layout)           3.637      0.496   -0.224    0.569   0.077
Allowance 0.20 ns          3.506      0.610   -0.426    0.819   0.077
Allowance 0.12 ns          3.444      0.450   -0.345    0.515   0.106
Allowance 0.15 ns (final)  3.411      0.452   -0.332    0.696   0.097
=========================  =========  ======  ========  ======  =====

Insertion, skew and balance are for clk at ss_100C_1v60 on the flow's
extraction with the max rules, with all 20 SRAM clock pins among the sinks.
Setup (ss) and hold (ff) are the route stage's last figures on its own
extraction. The final layout reads at the other corners:

==============  =============  ========  ==================  =======
Corner          clk insertion  clk skew  axil_clk insertion  Balance
==============  =============  ========  ==================  =======
ss_100C_1v60    3.411          0.452     3.078               -0.332
tt_025C_1v80    1.899          0.257     1.696               -0.203
ff_n40C_1v95    1.272          0.167     1.124               -0.148
==============  =============  ========  ==================  =======

The final tree has 405 pad buffers, against 450 at an allowance of
0.12 ns. The latest sink at 0.15 ns lies behind an unpadded clock gate copy
after four rib stages and two leaf levels, so further padding changes would
not lower it. The margin of 0.09 ns rests on the flow's extraction, which
C1 found to read clock wires up to 11% higher than sign-off's.
