E3: first whole sign-off of the ECO revision
============================================

``signoff run signoff/bayadere_eco.toml --record`` ran on the layout of E2
(the ECO stage on S3's layout) in the working copy, 27 minutes at 8 cores::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    FAIL  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 106 pins over; worst u_prior_strip.eco_burst_cone_2_17/C 0.9309 ns (at most 0.5)
            fail slew/func/tt_025C_1v80: 3 pins over; worst u_prior_strip.eco_burst_cone_2_17/C 0.5314 ns (at most 0.5)
    PASS  slack        45 of 45 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bayadere_eco (not signed off): 28 passed; failed: electrical; open: goals

==========================  ==============  ===================
Figure                      Base (S3)       ECO (E3)
==========================  ==============  ===================
Setup, func, ss (ns)        +0.796          +0.796
Hold, ff (ns)               +0.096          +0.096
IR drop                     0.42%           0.42%
Power (mW, estimate)        143.9           143.9
Frame time (cycles)         303,628         303,628
Mutants, all and control    96.7% / 100%    96.7% / 100%
Cells added / moved         n/a             156 / 0 (at most 150 / 300)
Nets rerouted               n/a             607
==========================  ==============  ===================

The frozen check kept the clock tree (17 new sinks on existing leaves),
pins, pin order and outline. Equivalence with the resynthesized patched RTL
passed, with scan held in functional mode. The bench, gate simulation and
mutants ran the ECO revision's bench with the burst test.

Two misses stand in ``signoff/pending``: the cells added (156, run E2) and
the slew at the new cones. The cones are mapped for area with small drives,
and the stage repairs slew on placement estimates, which read the routed
wires of cone 2 (the left bound's comparison, whose inputs come from the
sequencer) far too light: 0.93 ns at ss against 0.5 ns. Both point to the
same fix, drives sized for the routed loads in the cone mapping, in place of
buffers added afterwards.

Not run: the ECO revision's own checks (scan shift with the new chain
lengths, clock insertion on extracted wires, the floorplan check), its
hand-off views, ``make signoff`` of both revisions from a clean checkout and
its release run. The record written here is the ECO revision's first.
