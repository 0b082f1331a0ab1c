S6, E8, W3, A7, MC4, V5 and V6: release 1.2 from a clean checkout
==================================================================

``make signoff RECORD=1`` ran in a fresh clone of commit b2001a7 with an
empty build folder and an empty home, at 8 threads. It built the five
revisions from the sources and ran the project's own checks and the whole
sign-off run of each configuration, in 93 minutes up to the metal revision:

=====  ==========  ==================================================
Run    Revision    Verdict
=====  ==========  ==================================================
S6     base        SIGNOFF PASS, 28 passed
E8     ECO         SIGNOFF PASS, 29 passed
W3     fast        SIGNOFF PASS, 28 passed
A7     spare       SIGNOFF PASS, 28 passed
MC4    metal       SIGNOFF FAIL, 28 passed, failed: goals
=====  ==========  ==================================================

The metal revision's picture target then stopped: the marks named a spare
flop by its spare name after the change had renamed it, and the layout
viewer waits on such an error. Commit e556d1a marks renamed flops by their
new names. The clone was brought to that commit, which changes the
Makefile's picture recipe alone, and ``make signoff-metal RECORD=1`` ran
there without rebuilding any stage: the metal revision's benches, reset
check, slot checker, the proof of its patched netlist (EQUIVALENT), the
clock report (clk 3.356 / 0.394 ns at ss), scan shift (8 of 8 chains), the
changed masks, the picture, the hand-off views and their comparison (6
models within limits), and then its whole sign-off run (MC4). Every check of
MC4 passed but the configuration's own cell goals: the two spare flops
renamed to the new registers counted as two cells removed and two added
against goals of 0. Commit a8240a2 allows those two in the goals, with the
frozen base layers still holding every cell to its master and place, and
the release run V6 ran on it.

The clone's ``runs/signoff.csv`` with this build's records was discarded
when the clone was brought to a8240a2, so the file keeps release 1.1's
records of the base, ECO and fast revisions, and the spare and metal
revisions' figures are those of this record.

The release runs, ``signoff run ... --release`` on the same layouts:

=====  ==========  ==================================================
Run    Revision    Verdict
=====  ==========  ==================================================
V5     spare       SIGNOFF PASS, 29 passed, nothing open
V6     metal       SIGNOFF FAIL, 29 passed, failed: record
=====  ==========  ==================================================

V6 passed every check, goals, frozen and equivalence among them, but its
record item: ``runs/signoff.csv`` has no row for ``bayadere_metal``, since
the build's records were discarded (below). The metal revision is not
signed off in release 1.2. A whole run with ``--record`` and a new release
run remain.

The base, ECO and fast revisions' final DEFs came out byte-equal to
release 1.1's (sha256 ad8a51d5..., f2f6110c... and 041b470f...), so folding
the port fix into the route stage changed none of them. The spare
revision's final DEF equals the working build's run A6 (7c2f24c1...), and
the metal revision's edit list equals run MC3's.

The fast revision's whole run now counts its directed tests for mutants:
96.7% of the general draw and 100% of the control draw (93.3% and 95.0% by
the locked bench alone, which a release counts).

Spare revision (A7): setup +1.076 ns and hold +0.093 ns (ff) / +0.388 ns
(ss) in func, +14.609 / +0.093 ns in shift; IR drop 7.3 mV (0.41%) and power
147.0 mW, estimates; 26,585 synthesized and 43,022 placed cells; 303,628
frame cycles. Its own floorplan check passed with 55 islands, 1,265 spares
(2.94%), the farthest control register 96.0 um and the farthest other 147.7
um from an island, and 47.0% utilization; its clock report passed at all
three corners (clk 3.346 / 0.396 ns at ss).

Not run in the clone: ``make metal-slew-target``, which fails on the 14
pins over 0.4 ns that record MC1 to MC3 lists, and the spoiled-input cases.
On the working build's identical layouts ``make spare-floorplan-check-faults``
passed (the floorplan check failed on all five spoiled spare layouts) and
``make metal-edits-equivalence-fault`` passed (the proof fails on an edit list
that leaves ``med_vx[0]`` unzeroed, naming that register's data input).

The record *Release 1.2 with its records* follows: a second clean build
with ``RECORD=1`` (runs S7, E9, W4, A8 and MC5, all SIGNOFF PASS), the
records committed, and the release runs V7 (spare) and V8 (metal), both
SIGNOFF PASS with nothing open.
