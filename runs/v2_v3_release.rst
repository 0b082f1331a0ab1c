V2 and V3: release runs of both revisions
=========================================

The release runs ran in the clone of runs S4 and E6, at commit f20c5ff, on
the layouts that ``make signoff`` had built there, one after the other, each
in an output folder of its own so that the S4 and E6 reports stayed. Nothing
was pending in either configuration, so the release bars allowed nothing
open.

V2, ``signoff run signoff/bayadere.toml --release``::

    PASS  equiv        6 of 6 items passed, 77 s
    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed, 578 s
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS bayadere: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

V3, ``signoff run signoff/bayadere_eco.toml --release``::

    PASS  frozen       5 of 5 items passed, 334 s
            note: clock_tree: frozen.except allows 17 changes
    PASS  electrical   19 of 19 items passed, 337 s
    PASS  slack        45 of 45 items passed, 341 s
    PASS  lvs          11 of 11 items passed, 896 s
    PASS  gatesim      24 of 24 items passed, 994 s
    PASS  mutants      2 of 2 items passed, 1084 s
    PASS  drc          3 of 3 items passed, 1300 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bayadere_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Both reports give ``release: true`` with nothing left unrun. The figures
equal those of S4 and E6: setup +0.796 and +0.792 ns, hold +0.096 ns, IR
drop 0.42%, frame time 303,628 cycles, and for the ECO 137 cells added and
36 moved. The lock check has nothing to compare in a clone, which has no
locked copy beside it; it passed in the working copy (S3, E5).
