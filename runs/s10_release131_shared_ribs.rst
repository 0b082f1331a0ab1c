Release 1.3.1 with shared ribs
==============================

Release 1.3.1 is built again with the low-power flow of record *LP19 to
LP27*, and the other five revisions are built and judged again unchanged.
The build ran in a clean clone of commit ac08867 with an empty build folder
and home, at 8 threads.

Procedure
---------

``make -k signoff-base signoff-eco signoff-fast signoff-spare signoff-metal
RECORD=1`` built and judged the base, ECO, fast, spare and metal revisions
in turn (runs S10, E12, W7, A11 and MC8). Their records equal the committed
ones, so ``runs/signoff.csv`` did not change. The clone was then brought
to each later commit of the low-power flow, none of which touches an input
of the other five revisions, and ``make signoff-lp RECORD=1`` built the
low-power revision, ran its own checks and its sign-off run. At commit
08951a9 it stopped in the idle gate fault case, which could not join its
spoiled copy to a gate tap net kept from repair (mended in 7352a4a). At
7352a4a the sign-off run on LP24's layout was stopped, since a probe run
of the same layout had failed the electrical item. At 884813d the run
(LP26) failed its clocks item and was stopped (record *LP19 to LP27*). At
15766d9 it gave run LP28, recorded. The pending
row of the power goal was then removed, since nothing failed under it, and
the release run V11 (``--release``) followed on the same layout. Only one
whole sign-off ran at a time.

Verdicts
--------

=====  ===========  ============================================  ===========
Run    Revision     Verdict                                       Final DEF
=====  ===========  ============================================  ===========
S10    base         SIGNOFF PASS, 28 passed                       ad8a51d5
E12    ECO          SIGNOFF PASS, 29 passed                       f2f6110c
W7     fast         SIGNOFF PASS, 28 passed                       041b470f
A11    spare        SIGNOFF PASS, 28 passed                       7c2f24c1
MC8    metal        SIGNOFF PASS, 29 passed                       9dd16740
LP28   low-power    SIGNOFF FAIL, 27 passed, stale pending row    58efb2f4
V11    low-power    SIGNOFF PASS, 29 passed, release
=====  ===========  ============================================  ===========

The DEF column gives the first eight hex digits of each final DEF's
SHA-256. The first five equal release 1.2's, 1.3's and the first 1.3.1
build's. LP28's equals development run LP27's.

Low-power revision
------------------

Sign-off (LP28)::

    SIGNOFF FAIL bayadere_lp (not signed off): 27 passed; failed: goals
    fail pending/logic_power_mw: nothing fails under the pending row bayadere_lp:goals:logic_power_mw: remove the row
    logic_power_mw 53.686   clock 16.842   sequential 17.269   combinational 19.575
    setup_slack_ns 1.519082 (ss)   hold_slack_ns 0.099696 (ff), 0.455 (ss)
    clock_slew_ps 121.044   power_mw 130.728   ir_drop_pct 0.347

The goal passes, and the run failed on the pending row alone, which was
removed (commit 5b2042e). Release run (V11)::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bayadere_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its report gives release true and nothing unrun.

Own checks on LP28, from their logs::

    free area     1.0635 mm2, cells 0.4933 mm2, utilization 46.4%
    spares        1242 cells, 2.89% of 43049 placed cells, 0.0111 mm2, 1.0 points of utilization
    check_floorplan: PASS
    clk        6726 sinks (20 macro pins)  insertion 3.276 ns  earliest 2.797 ns  mean 2.981 ns  skew 0.479 ns
    axil_clk    251 sinks (0 macro pins)  insertion 3.333 ns  earliest 3.254 ns  mean 3.283 ns  skew 0.079 ns
    clock_insertion: PASS on extracted parasitics at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
    scan shift: 8 passed, 0 failed
    handoff-check: 6 models within limits
    RESET CHECK PASS

The placed netlist is proved equal to the metal RTL (EQUIVALENT, exit 0),
and the gate fault cases fail as they must. The clock report on sign-off's
SPEF (``make lp-signoff-clock-report``) reads the tree 53 ps later at ss
than the flow's, and passes::

    clk        6726 sinks (20 macro pins)  insertion 3.329 ns  earliest 2.834 ns  mean 3.022 ns  skew 0.495 ns
    axil_clk    251 sinks (0 macro pins)  insertion 3.334 ns  earliest 3.247 ns  mean 3.277 ns  skew 0.087 ns
    clk at tt 1.914 / 0.335 ns, at ff 1.276 / 0.234 ns: PASS

The long nets on both extractions (``make lp-long-nets``)::

    long_nets: 3 nets over 700 um and 0 named pins; far-end slew at ss over 0.50 ns: flow 0, sign-off 0; worst flow 0.385 ns at clock_gate_copy_554/GATE, worst sign-off 0.399 ns at clock_gate_copy_554/GATE

``make lp-power-table`` gives the classes of sign-off (16.842, 17.269 and
19.575 mW) and the top-level split in the specification's power section.
Against LP18, the trunk and ribs take 3.01 mW in place of 6.22 mW, the
gate taps 1.69 mW in place of 1.14 mW, and the top level's combinational
power is 13.004 mW (12.996 mW).

The ``make signoff-lp`` recipe stops on the sign-off run's failure ahead of
the power table, the long-net table and the clock report on sign-off's
SPEF, so these three targets were run by hand in the same clone after it.

Not run
-------

* ``make signoff`` as one target: the five other revisions and the
  low-power revision ran as the two targets above.
* The other five revisions' clock reports on sign-off's SPEF were not run
  again: their DEFs and sign-off runs equal release 1.3's, on which record
  *Extraction of long wires* ran them.
