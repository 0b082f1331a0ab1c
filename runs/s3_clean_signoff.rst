S3: whole sign-off from a clean checkout
========================================

``make signoff`` (without ``RECORD``) ran in a fresh clone of commit
01955f5 with an empty build folder. It synthesized and laid out the block
from the committed files (the tree of R8), ran the project's own checks on
the final layout and then the whole sign-off run, which compared its figures
with ``runs/signoff.csv`` (about 40 minutes at 8 cores)::

    RESET CHECK PASS
    SLOT CHECK PASS: 12 runs
    check_floorplan: PASS
    clock_insertion: PASS on extracted parasitics at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
    chain 0 axil_clk length 245: pass, 1685 bits
    chain 1 clk length 940: pass, 990 bits
    handoff-check: 3 corners within limits
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS bayadere: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check had nothing to compare in the clone, which has no locked
folder beside it; ``signoff lock`` passed in the working copy. The goals
include the frozen outline (die 3,481,889 um2 against at most 3,482,000).

=========================================  ========  ========
Figure                                     S2        S3
=========================================  ========  ========
Setup, func, ss_100C_1v60 (ns)             +0.766    +0.796
Hold, ff_n40C_1v95 (ns)                    +0.091    +0.096
clk insertion, extracted, ss (ns)          3.637     3.411
clk skew, extracted, ss (ns)               0.496     0.452
Cells placed                               40,855    40,916
Power (mW, estimate)                       144.3     143.9
=========================================  ========  ========

The S2 insertion figures are those of C1, on the same layout.

Worst paths by class
--------------------

``scripts/path_classes.tcl`` read this run's timing data (each corner in a
session of its own, checked against the run's worst slacks). Setup in the
func mode at ss_100C_1v60, slack in ns; SRAM figures rest on typical views
and are estimates:

==========================  ======  =====  =====================================================
Class                       Slack   Depth  Worst path and largest stages
==========================  ======  =====  =====================================================
SRAM read, prior port 1     3.097   5      bank 0 dout1 to its capture register, 772 um of wire
SRAM read, prior port 0     2.161   8      bank 1 dout0 to ord_rdata, a221o_2 0.76 ns
SRAM read, current banks    2.670   6      bank 1 dout1 to p1_capture, 1,063 um, buf_4 0.50 ns
Rotator to array rows       0.986   17     win_data to difference_q, fa_1 0.96, 0.93, 0.93 ns
Kernel to array rows        0.996   18     kern_data to difference_q, fa_1 1.09, 1.02, 0.96 ns
Array internal              0.796   12     difference_q to partial_q, fa_1 1.16, 1.05, 1.04 ns
Array accumulate            1.329   25     partial_q to sad, fa_1 1.15, 1.10, 0.99 ns
West inputs / outputs       1.814   17     cur_tuser to the FIFO / cur_tready +5.431
South inputs / outputs      1.215   14     blend_tready to load_total / blend_tdata +3.121
North inputs / outputs      6.164   17     s_axil_araddr to s_axil_rdata / s_axil_bresp +10.563
clk to axil_clk             7.221   8      frame_cycles to s_axil_rdata
axil_clk to clk             4.698   17     start_level to the sequencer's weights
Reset release, recovery     7.772   11     core synchronizer to blend_tvalid
Reset release, removal      0.357   2      axil synchronizer to s_axil_arready
==========================  ======  =====  =====================================================

The specification's *SRAM read margin* derives 3.81 ns for a capture
register beside the read pin. Banks 2, 3, 5, 6 and 7 meet it (3.9 to
4.3 ns on port 1). Banks 0 and 1 and the current banks have their capture
registers 770 to 1,200 um away and give 2.2 to 3.1 ns. No layout step keeps
those registers at their banks, and the margin that remains is still over
2 ns.

The SAD array's partial sums set the setup margin (+0.796 ns, nine fa_1
cells in a ripple chain). The hold margin (+0.096 ns at ff_n40C_1v95, both
modes) is set by short register-to-register hops such as a scan hop in the
array and the current stream inputs (``cur_tdata[47]``, +0.097 ns). With the
period cut by 10% (10.8 ns), the S2 timing data missed at 63 endpoints,
first in the array's partial sums (-0.398 ns), then the vector median,
the warp path from the window register and ``blend_tready``. The next step
would be a parallel-prefix adder for the fa_1 chains in ``sad_row``, since
the array's six-cycle pipeline is fixed by the architecture, and a register
stage in the vector median and the minimum tracker, which have spare cycles.

Not run here: the release run, the ECO revision. The lock check ran in the
working copy only.
