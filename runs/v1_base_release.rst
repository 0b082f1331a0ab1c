V1: release run of the base revision
====================================

``signoff run signoff/bayadere.toml --release`` ran on the layout that
``make signoff`` had built from a clean checkout of commit 01955f5 in run
S3, in an output folder of its own (37 minutes at 8 cores, beside other
work). Nothing was pending, so the release bars allowed nothing open::

    PASS  slack        45 of 45 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS bayadere: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The figures equal those of S3 (setup +0.796 ns, hold +0.096 ns, IR drop
0.42%, frame time 303,628 cycles). The lock check ran in the working copy,
since the clone has no locked folder beside it. The ECO revision's release
run was not made.
