S4 and E6: make signoff of both revisions from a clean checkout
================================================================

``make signoff`` in a fresh clone of commit 72089aa with an empty build
folder, at 8 threads: the base revision's flow to GDS and extraction, its
own checks and its whole sign-off run (S4), then the ECO revision's
sources, synthesis, ECO stage on the base's final database, its own checks
and its whole sign-off run (E6).

The first call stopped after S4, at the ECO revision's clock report::

    clock_insertion: FAIL: no parasitics build/eco/pnr/final_max.spef for ss_100C_1v60

The rule named the ECO's parasitics as a prerequisite through a variable
that the Makefile defined further down, so make saw no prerequisite and
never ran the ECO's extraction. In the working copy, where the SPEF files
already stood, the target had passed. Commit f20c5ff defines the ECO
layout's outputs and parasitics ahead of every rule that uses them. It was
pulled into the same clone, and ``make signoff-eco`` went on from there;
no layout input changed, so the ECO layout was not rebuilt, and the base's
sign-off was not repeated.

S4, base revision::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bayadere: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

E6, ECO revision::

    PASS  frozen       5 of 5 items passed, 419 s
            note: clock_tree: frozen.except allows 17 changes
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bayadere_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check has nothing to compare in a clone, which has no locked copy
beside it; it passed in the working copy (runs S3 and E5).

=======================================  ======================  ======================
Figure                                   S4, base                E6, ECO
=======================================  ======================  ======================
Setup, func, ss (ns)                     +0.796                  +0.792
Hold, func, ff / ss (ns)                 +0.096 / +0.357         +0.096 / +0.357
Setup / hold, shift (ns)                 +15.321 / +0.097        +15.322 / +0.096
IR drop, worst rail                      7.56 mV (0.42%)         7.55 mV (0.42%)
Power (mW)                               143.9                   143.9
Cells synthesized / placed               26,360 / 40,916         26,585 / 41,023
Cells added / moved / removed / resized                          137 / 36 / 32 / 57
Wire length (m)                          2.763                   2.787
=======================================  ======================  ======================

Own checks on the same layouts, all passed:

=====================================  ====================================  ====================================
Check                                  Base                                  ECO
=====================================  ====================================  ====================================
Reset check (four-state)               RESET CHECK PASS                      RESET CHECK PASS, patched RTL
Slot checker, 12 bench runs            SLOT CHECK PASS                       SLOT CHECK PASS, patched RTL
Floorplan check, final layout          utilization 44.6%                     utilization 44.7%; 10 of 10 macros
                                                                             and the die as in the base; base
                                                                             chains kept, 17 flops on chain 2
Clock insertion, extracted, ss         clk 3.411 ns, skew 0.452 ns;          clk 3.412 ns, skew 0.452 ns;
                                       axil_clk 3.078 ns, skew 0.025 ns      axil_clk 3.078 ns, skew 0.025 ns
Scan shift                             8 of 8 (245, 940 or 941)              8 of 8 (chain 2 with 957)
Equivalence (own proof)                placed netlist = RTL (CI)             routed netlist = patched RTL,
                                                                             EQUIVALENT (exit 0)
Hand-off views and model comparison    -5.2 / -3.5 / +2.5 ps at ss/tt/ff     -5.2 / -3.5 / +2.5 ps at ss/tt/ff
ECO cells listed against the base      n/a                                   added 137, moved 36, resized 21,
                                                                             removed 32
=====================================  ====================================  ====================================

The project's list counts as resized only cells that kept their place,
where the sign-off command's 57 count every cell whose master changed.
These figures are those of S3 and E5 to within 0.1%, so the record rows
stand as they are. The release runs V2 and V3 followed on these layouts.
