Release 1.4.1: the fast, spare and metal layouts of the repaired RTL
====================================================================

Release 1.4 signed off the base, ECO and low-power layouts of the RTL with
the AXI4-Lite reset repair and left three open: the fast layout (W9) missed
its clock targets and sign-off's electrical item at one rib stage, the
spare layout (A16) missed clk insertion and the utilization ceiling and
sign-off's electrical item, and the metal change on it (MC9) failed the
frozen and electrical items. This release mends those causes in the fast
and spare flows' route and ECO stages and in the metal flow, and signs all
three off. Every run was
made in the release clone of release 1.4 with its build folder, brought
forward commit by commit at 8 threads; a stage ran again only where its
inputs had changed.

Spare route stage (A17, commit 3778510)
---------------------------------------

Release 1.4's spare route stage held back capacity at the centre gap's
south mouth from the first global route on, so the repair on global routes
read the nets through the mouth as detours. The reserve is now set after
that repair, for a fresh global route of every net ahead of the first
detailed route. On A16's placement (run A17) the repair added 1,060 buffers
against 1,266 and repair_timing inserted 101 against 679, and the first
detailed route ended clean. Utilization stayed at 50.5% and clk insertion at
3.604 ns (ss, the ECO stage's own extraction), so the area lies elsewhere:
the spare layout's repair on global routes found 1,295 pins over 0.4 ns
against the fast layout's 515 on the same floorplan, and its tree stage's
setup repair, unlike the fast one's, removed no buffers (the fast layout's
removed 3,925 and inserted 2,140).

The base layout's route and ECO stages, run again at this commit and the
next in a scratch folder from S20's tree database, wrote a
``6_route.odb`` and a ``7_eco.odb`` byte-equal to S20's
(sha256 6dc957b0... and f899ce19...), and the fast layout's route stage
wrote W9's ``6_route.odb`` again (abd8350d...). The base, ECO and
low-power layouts of release 1.4 therefore stand.

ECO stage trials on W9's routed layout (W10)
--------------------------------------------

The fast layout's latest clk sinks sat behind five rib stages, one of which
drove 1,950 um of wire to the next stage, 18 um from its tap; that stage's
input read 0.556 ns at sign-off. Trials of the fast ECO stage on W9's routed
database, one at a time, gave at ss on the stage's extraction:

=====================================================  =================  ===========================
Change                                                 clk insertion      Note
=====================================================  =================  ===========================
none (W9)                                              3.599 ns
another rib stage half way on the long wire            3.765 ns           the branch 0.17 ns later
a clkbuf_16 half way                                   3.896 ns           0.30 ns later
the next stage moved half way (kept)                   3.575 ns           no stage added
pads and root buffers of taps over 3.35 ns taken out,  3.572 ns           then gate copies latest
  gate copies' root buffers too                        3.658 ns           copies came later
an express line of stages from the clk port            3.710 ns           pads overshot, hold -0.25 ns
one fanout stage skipped for taps over the target      3.379 ns (kept)    target 3.38 ns
=====================================================  =================  ===========================

Taking a gate copy's root buffer out made its sinks later (the copy then
drove four leaf buffers itself), so gate copies keep it. Skipping a fanout
stage (one of the rib stages that stand together at the trunk stage) loads
the stage before with one more input: where fifteen taps took a skip at
once, their sibling branches came up to 0.06 ns later, so only taps over the
target take one, in up to three rounds. The express line was dropped.

Spare ECO stage (A18 to A22)
----------------------------

=====  ===================================================  ==========================================
Run    ECO stage                                            Result
=====  ===================================================  ==========================================
A18    commit d6193a9: moved long rib stage, late taps to   own checks pass (49.4%, clk 3.476 ns);
       3.48 ns, remaining slew, area recovery               sign-off FAIL, electrical, 56 pins
A19    recovery off ports, macro pins and wires over        --only parasitics,electrical: 530 pins,
       300 um; 10% capacitance margin                       scan enables at 0.617 ns
A20    commit cf5fd9a: detoured nets routed again, twin     SIGNOFF PASS (28), recorded; clk 3.461 ns,
       rib stages, recovery with the test controls free     3.562 ns on sign-off's SPEF (own check fails)
A21    commit 6ab338a: late taps to 3.38 ns, three rounds   clk 3.433 ns, skew 0.573 ns; sign-off
                                                            stopped by hand
A22    commit 78a38f2: twins count as fanout stages, five   SIGNOFF PASS (28), recorded; every own
       rounds                                               check passes
=====  ===================================================  ==========================================

The router's own power recovery (``repair_timing -recover_power``) sized no
cell in A17's layout, so the stage sizes combinational cells down itself:
largest saving first, each kept only if its output keeps 0.3 ns of setup
slack and its slew stays under 0.35 ns, until 8,000 um2 are saved. A18's
sign-off showed what the flow's timer does not read::

    fail slew/func/ss_100C_1v60: 56 pins over; worst load_slew27278/A 0.9224 ns (at most 0.5)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_prior_strip.bank[6].u_sram.u_macro/dout1[13] 28.17 fF (at most 27.56)

The slow pins lay at the end of wires detoured to four times the way
between their pins (1,856 um for 479 um), behind a rib stage that drove
1,986 um of wire to two stages 940 um away (0.70 ns), and at drivers that
the recovery had sized down. In A19 the recovery also took the scan-enable
tree's buffers, whose nets the timer sees as constants with no slew. A20
routes again every signal net with over 800 um of wire and over twice the
half perimeter of its pins (10 nets), gives a rib net with over 1,500 um of
wire to several stages a twin stage for its far loads (6 twins), repairs
with a 10% capacitance margin, and recovers area with the test controls
freed, keeping cells that drive ports, macro pins or over 300 um of wire.

A20 passed sign-off, but its clock report on sign-off's SPEF failed: clk
3.562 ns against 3.461 ns on the stage's extraction, 0.10 ns later, as in
the fast revision (3.698 against 3.599 ns in W9). The spare layout therefore
takes the fast revision's target of 3.38 ns. In A21 the late taps stood at
3.433 ns after three rounds: a gate copy's way ran through a twin stage,
which was not taken for a fanout stage, and each skip loaded the stage
before, so that sibling branches came later (3.409, 3.486, 3.433 ns by
round). A22 skips twins like the stages they copy and takes up to five
rounds (3.574, 3.517, 3.553, 3.388 and 3.373 ns). Its stage log::

    eco: late taps 5    clk insertion 3.373 ns  earliest 2.887 ns  skew 0.486 ns
    eco: area recovery: 2088 cells sized down, 8001 um2 saved
    eco: repaired       setup   0.136 ns  hold   0.139 ns  shift setup  13.497 ns  shift hold   0.139 ns

The fast revision's ECO stage runs the same commands as at de777b1: at
commits cf5fd9a, 6ab338a and 78a38f2 it wrote W11's ``7_eco.odb`` and
``final.def`` again (4ffe4626... and 5b30145d...).

Metal change (MC10 to MC13)
---------------------------

Release 1.4's metal configuration named release 1.2's spare flops as its
frozen exceptions, and MC9's change took others. Every listed name must
match a change, and sign-off's patterns take no bracket expression, so the
exceptions now name the spare cells as ``spare_*`` (commit de777b1). On
MC9's layout the frozen item then passes (``--only frozen,goals``), and the
figures still count the two renamed flops against the goals (cells added 2,
removed 2, resized 0, moved 0).

=====  ===================================================  ==========================================
Run    Layout                                               Result
=====  ===================================================  ==========================================
MC10   change on A18, commit de777b1                        route stopped: no access point for
                                                            ``spare_48_12/X`` (DRT-0073)
MC11   change on A20, commit f373512: held nets over used   routes clean, comparison passes; worst
       spares' pins released                                changed pin 0.531 ns; proof copy stopped
MC12   change on A22, commit 78a38f2                        SIGNOFF FAIL, 28 passed, electrical
MC13   change on A22, commit e9c54b7: chains ranked by      SIGNOFF PASS, 29 passed; own slew target
       wire beyond 200 um                                   fails (0.530 ns in the flow)
=====  ===================================================  ==========================================

The held wiring of the spare layout lay over a mux2_2 spare's output in
MC10. The metal stage now releases every held signal net with a met1 shape,
or a via to or from met1, within 0.17 um of a used spare's pin (35 nets),
lists them for the DEF comparison and routes them again with the changed
nets. Releasing clock nets too brought a rib net back at 0.689 ns, so they
stay held. MC11's proof copy stopped on an antenna diode that the router had
put on an unused spare flop's scan net; diodes are now passed over
(commit 6ab338a).

The change's motion_off fanout hops 438 um from island 43 to island 41,
with no island between, where its own estimate gave 0.400 ns. The routed
wire ran 512 um in MC11 (0.531 ns) and 623 um in MC12, where sign-off
read::

    fail slew/func/ss_100C_1v60: 2 pins over; worst spare_41_18/A 0.6214 ns (at most 0.5), spare_43_17/X 0.5992 ns (at most 0.5)
    SIGNOFF FAIL bayadere_metal (not signed off): 28 passed; failed: electrical

Keeping that net to met3 and met4 made it 815 um and 0.774 ns in a trial, so
it was dropped. Island 47 stands half way, 248 and 239 um from the two
ends, with both its buf_4 spares free: the edit list's chain search ranked
a path by the number of hops over 200 um, so the single 438 um hop (one
such hop) beat the two of about 245 um. It now ranks by the wire beyond
200 um summed over the hops (commit e9c54b7). The edit list on A22 then
uses 44 spares (17 buf_4), its longest hop 248 um at an estimated
0.243 ns, and 51 held nets are released. MC13 passed sign-off::

    SIGNOFF PASS bayadere_metal: 29 passed
    setup_slack_ns 0.330   hold_slack_ns 0.147 (ff), 0.553 (ss)   power_mw 151.09   ir_drop_pct 0.430
    cells_added 2   cells_removed 2   cells_resized 0   cells_moved 0   nets_rerouted 134

Its own slew target still fails: 8 pins of changed nets read over 0.4 ns on
the flow's extraction, the worst 0.530 ns on ``net13923``, a held net that
the stage released from over a used spare's pin and that came back at
793 um of wire from 577 um. Sign-off reads no pin over 0.5 ns. The clock
report passes on both extractions (clk 3.377 / 0.487 ns on the flow's,
3.474 / 0.481 ns on sign-off's SPEF), and the changed masks are mcon, met1,
via, met2, via2, met3, via3 and met4.

With the metal revision's sign-off run in place, ``make lp-power-table``
ran for the first time on the repaired RTL: the low-power revision's
standard cells take 55.453 mW against the metal revision's 74.015 mW
(clock 17.221 against 27.976 mW).

Verdicts
--------

=====  ===========  ==================================================  ========
Run    Revision     Verdict                                             Commit
=====  ===========  ==================================================  ========
W11    fast         SIGNOFF PASS, 28 passed; every own check passes     de777b1
A22    spare        SIGNOFF PASS, 28 passed; every own check passes     78a38f2
MC13   metal        SIGNOFF PASS, 29 passed; own slew target fails      e9c54b7
                    (0.530 ns on the flow's extraction)
=====  ===========  ==================================================  ========

Fast revision (W11), on its clock report at ss::

    SIGNOFF PASS bayadere_fast: 28 passed
    setup_slack_ns 0.306   hold_slack_ns 0.040 (ff), 0.352 (ss)   power_mw 181.66   ir_drop_pct 0.515
    clk        insertion 3.379 ns  skew 0.456 ns (flow)     3.449 ns  0.450 ns (sign-off's SPEF)
    axil_clk   insertion 2.984 ns  skew 0.031 ns (flow)     2.979 ns  0.029 ns (sign-off's SPEF)

Utilization is 49.4%, scan shift passes through all eight chains and the
hand-off models lie within 6.9 ps of flat timing.

Spare revision (A22)::

    SIGNOFF PASS bayadere_spare: 28 passed
    setup_slack_ns 0.330   hold_slack_ns 0.146 (ff), 0.549 (ss)   power_mw 151.07   ir_drop_pct 0.430
    clk        insertion 3.375 ns  skew 0.487 ns (flow)     3.472 ns  0.478 ns (sign-off's SPEF)
    axil_clk   insertion 3.157 ns  skew 0.026 ns (flow)     3.165 ns  0.028 ns (sign-off's SPEF)

Utilization is 49.7%, with 58 islands of 1,334 spares (2.83% of 47,150
placed cells) and the farthest control and other registers 99.6 and
147.4 um from an island. The hand-off models lie within 5.4 ps of flat
timing.

No release run (``--release``) was made.
