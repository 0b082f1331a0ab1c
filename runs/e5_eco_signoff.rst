E5: whole sign-off of the ECO revision on E4's layout
======================================================

E4 had passed only a partial sign-off. This run judged its layout whole and
renewed the ECO revision's record.

``signoff run signoff/bayadere_eco.toml --record`` on commit d3c185a's ECO
layout (``make eco-layout`` in the working copy, which gave the same stage
report as E4)::

    PASS  frozen       5 of 5 items passed
            note: clock_tree: frozen.except allows 17 changes
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS bayadere_eco: 30 passed; not applicable: rebuilt, levels, faults, record

==========================  ==========  ==========
Figure                      E3          E5
==========================  ==========  ==========
Verdict                     FAIL        PASS
Cells added / moved         156 / 0     137 / 36
Cells removed / resized     32 / 57     32 / 57
Setup, ss (ns)              0.796       0.792
Hold, ff (ns)               0.096       0.096
Worst slew                  0.931 ns    within 0.5 ns
IR drop                     0.42%       0.42%
Power (mW)                  143.9       143.9
==========================  ==========  ==========

The record rows of bayadere_eco in signoff.csv now hold E5's figures (cell
area +0.1%, wire length +0.04%, setup -4 ps against E3).

The own checks then ran on the same layout with the new make targets:
``make eco-floorplan-check`` (10 of 10 macros and the die area equal to the
base's final DEF, every base chain kept in order, 17 flops added to chain 2,
utilization 44.7%) passed; it failed as it should on a reference DEF with
bank 2 flipped (``stands at 608580 100640 R0, the reference at 608580 100640
MY``) and on a reference chain list with two flops of chain 3 swapped
(``chain 3 does not keep the reference's flops in their order``). ``make
eco-clock-report`` passed at all three corners on the ECO's own extraction
(clk 3.412 ns, skew 0.452 ns, axil_clk 3.078 ns at ss; 6,621 clk sinks, 17
more than the base). ``make eco-reset-check`` and ``make eco-slot-check``
(12 runs with the strip slot checker bound to the patched strips) passed on
the patched RTL. ``make handoff-eco handoff-check-eco`` wrote the ECO
revision's views and held its models within 5.2 ps of flat timing.
``scripts/eco_diff.py``, which lists the ECO's changed cells against the
base's final DEF for the picture, found 137 added, 36 moved, 21 resized in
place and 32 removed. Its first pattern stopped on a filler component with
a SOURCE attribute (``unread component line``), so a line it cannot read
stops it rather than being skipped; the pattern now takes attributes.

The whole run was made in the working copy, not a clean checkout; the
release runs of both revisions follow on layouts built by ``make signoff``
from a clean clone.
