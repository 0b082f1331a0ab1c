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

The ECO stage's cell count
--------------------------

The ECO stage's own report of E6 ends with::

    cells added: 139 (17 flops), removed: 32, resized: 57, moved: 36

while the ECO cell list and the sign-off command count 137 added cells.
The stage counts every instance that the base's final layout does not
have, with only fill cells left out, so its count takes in what the router
and its antenna repair placed after the ECO's nets were routed again::

    added by the router antload3 sky130_fd_sc_hd__buf_1
    added by the router ANTENNA_53 sky130_fd_sc_hd__diode_2
    added by the router ANTENNA_54 sky130_fd_sc_hd__diode_2

The DEF comparison leaves diode cells out with fill, decap and tap cells,
as cells without logic. The two antenna diodes ANTENNA_53 and ANTENNA_54
(sky130_fd_sc_hd__diode_2 at (740.60, 688.16) and (740.60, 693.60) um) are
therefore the whole difference. The same comparison with diodes counted
gives 139, with the names of the stage's list.

====================================================  =====
Cells added by the ECO stage                          Count
====================================================  =====
New registers, as scan flops                          17
Cone cells                                            94
Buffers of the repair on the touched nets             24
Buffer of a cone cell already at its largest drive    1
Buffer placed by the router (antload3)                1
Antenna diodes (ANTENNA_53, ANTENNA_54)               2
Stage's report                                        139
DEF comparison and sign-off, diodes left out          137
====================================================  =====

The ECO script is part of the released revision and stays as it is, so
its report keeps counting the diodes. The figures of this record and the
README are the count without them. The ECO stage was run again from the
same scripts on the base's final layout, and gave the same report line and
the same cell list (added 137, moved 36, resized 21, removed 32).
