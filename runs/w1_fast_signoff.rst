W1: first whole sign-off of the fast revision
=============================================

``make signoff-fast RECORD=1`` in the working copy, on layout L14, ran the
project's own checks (reset check, slot checker, floorplan check, clock
report, scan shift, hand-off views and their comparison) and then
``signoff run signoff/bayadere_fast.toml --record``. Every own check passed;
the command passed 28 checks and failed one::

    FAIL  electrical   17 of 19 items passed, 133 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst clkbuf_0_axil_clk/A 0.559 ns (at most 0.5), clock_pad_axil24727/X 0.5588 ns (at most 0.5)
    SIGNOFF FAIL bayadere_fast (not signed off): 28 passed; failed: electrical

Its figures went to ``runs/signoff.csv`` as the fast revision's record.

The tree stage delays the ``axil_clk`` root with a chain of clkbuf_2 pads
at the port, and the last one drove the wire to the root buffer of the
``axil_clk`` tree, placed among its sinks. The flow's repairs leave clock
nets alone. The fast revision's ECO stage now sizes up any pad buffer whose
slew on extracted wires is over the flow's 0.4 ns target, on the routed
database, and routes its nets again (L16). Up to the ECO stage L16 repeated
L14 exactly.

==============================  =============  =============
Figure                          W1 (L14)       L16
==============================  =============  =============
Slew at the axil_clk root (ns)  0.559          under 0.4
axil_clk insertion, ss (ns)     3.495          3.102
clk insertion / skew, ss (ns)   3.454 / 0.334  3.454 / 0.334
Setup / hold, flow (ns)         0.430 / 0.074  0.430 / 0.085
==============================  =============  =============

``signoff run signoff/bayadere_fast.toml --only electrical,slack,antenna,routing``
on L16 passed electrical (19 of 19), slack (45 of 45) and antenna.

Other figures of W1: setup +0.564 ns and hold +0.078 ns at sign-off, IR
drop 9.1 mV (0.51%), power 181.5 mW at 100 MHz with the workload's activity
(estimates), 303,628 frame cycles, 30,393 synthesized cells, lines 100% and
branches 99.6%, mutants 93.3% (control 95.0%). Three mutants survive: the
restart flag's reset (as in release 1.0), bit 0 of ``fifo_count + 1`` in the
current strip's prepared TREADY (``ready_if_store``), and ``rst_n`` stuck
at 1 in the prior strip's prepared TREADY (``tready_if_valid``), whose port
flop is itself reset. The bench is locked, so they stay listed.
