S5, E7, W2 and V4: release 1.1 from a clean checkout
====================================================

``make signoff`` in a fresh clone of commit 5ec884c, with an empty build
folder and 8 threads, built the base, ECO and fast revisions in 55 minutes,
ran the own checks on each layout and the sign-off command on each
configuration::

    SIGNOFF PASS bayadere: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS bayadere_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS bayadere_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Each record check passed (16 of 16 items): the base and ECO revisions gave
release 1.0's figures again (S4, E6), and the fast revision's are within 2%
of W1's. The fast layout is the same as L16 in the working copy, file for
file (DEF and picture compared). Then, on the same layout::

    signoff run signoff/bayadere_fast.toml --release --out build/signoff/bayadere_fast.release
    SIGNOFF PASS bayadere_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release report has release true and nothing unrun (V4), in 13 minutes.

The lock check is not applicable in a clone, which has no locked copy
beside it; it passed in the working copy's runs (W1, and the early run of
the fast revision).

=========================================  ================  ================  ================
Figure                                     S5 (base)         E7 (ECO)          W2 (fast)
=========================================  ================  ================  ================
Clock (ns)                                 12.0              12.0              10.0
Setup, func, ss (ns)                       +0.796            +0.792            +0.564
Hold, ff / ss (ns)                         +0.096 / +0.357   +0.096 / +0.357   +0.089 / +0.386
Setup / hold, shift (ns)                   +15.321 / +0.097  +15.322 / +0.096  +15.248 / +0.089
clk insertion / skew, ss, own report (ns)  3.411 / 0.452     3.412 / 0.452     3.454 / 0.334
axil_clk insertion, ss, own report (ns)    3.078             3.078             3.102
IR drop (mV, estimate)                     7.6               7.5               9.1
Power (mW, estimate)                       143.9             143.9             181.5
Frame cycles, 512 rows                     303,628           303,628           303,628
Cells synthesized / placed                 26,360 / 40,916   26,585 / 41,023   30,393 / 46,231
Utilization of the free area               44.6%             44.7%             49.0%
Mutants, all / control                     96.7% / 100%      96.7% / 100%      93.3% / 95.0%
=========================================  ================  ================  ================

The fast revision's own checks: floorplan check PASS (die, 10 macros and 333
ports equal to the base's placed layout, 49.0% of the free area), clock
report PASS at ss, tt and ff, scan shift through all eight chains (245 and
952 or 953 flops), reset check and slot checker (twelve runs) PASS, and
its func and shift models within 5.1 ps of flat timing at every corner.

Worst paths by class
--------------------

``scripts/path_classes.tcl`` on W2's timing data, func mode at
ss_100C_1v60, setup slack in ns (SRAM figures are estimates):

==========================  ======  =====  =====================================================
Class                       Slack   Depth  Worst path
==========================  ======  =====  =====================================================
SRAM read, prior port 1     3.159   2      bank 0 dout1 to its capture register, 166 um
SRAM read, prior port 0     1.148   11     bank 7 dout0 to ord_rdata, 1,441 um
SRAM read, current banks    3.121   2      bank 0 dout0 to p0_capture, 191 um
Rotator to array rows       0.583   18     win_data to difference_q
Kernel to array rows        0.746   17     kern_data to difference_q
Array internal, accumulate  0.980   17     partial_q to sad
Minimum tracker             1.030   25     rise_plus to fraction_q
Vector median               1.458   15     ring_vy to med_vy
Warp and blend              0.860   24     win_data to across_new
West inputs                 0.798   14     cur_tuser to the FIFO
South inputs                0.564   9      blend_tready to blend_tvalid
South outputs               1.807   4      blend_tvalid to its pin
North inputs                3.051   17     s_axil_araddr to s_axil_rdata
==========================  ======  =====  =====================================================

The single-bank capture registers stand 28 to 191 um from their read pins
and keep 3.12 to 3.83 ns of the half cycle, against the specification's
estimate of 2.87 ns. The output-row reads keep 1.15 to 2.23 ns, against
1.12 ns estimated. Hold is +0.089 ns at ff_n40C_1v95, at
``s_axil_awaddr[6]`` to ``write_index``.

Not run here: the release runs of the base and ECO revisions, whose layouts
and figures are release 1.0's (V2, V3).
