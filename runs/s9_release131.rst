Release 1.3.1
=============

Release 1.3.1 lays the low-power revision out again with the flow of record
*LP13 to LP17* and keeps the other five revisions as released. The build ran
in a clean clone of commit 8100ae8 with an empty build folder and home, at 8
threads.

Procedure
---------

``make -k signoff RECORD=1`` built and judged the base, ECO, fast, spare and
metal revisions in turn. While the metal revision's sign-off ran, ``make
lp-layout`` built the low-power layout in the same clone, and the low-power
revision's own checks followed (reset check, proof of the placed netlist,
floorplan check, clock report, gate faults, scan shift, picture and hand-off
views). The clock report failed at ss, which stops ``make signoff-lp`` ahead
of its sign-off run, so the ``make -k`` run was ended after the metal
revision's verdict and the low-power revision's sign-off run was started by
hand with the same command and ``--record`` (run LP18). Its release run V10
(``--release``, after the record) followed on the same layout and failed on
the goal alone, since a release run admits no open item. Only one whole sign-off ran at a time.

Verdicts
--------

=====  ===========  ============================================  ===========
Run    Revision     Verdict                                       Final DEF
=====  ===========  ============================================  ===========
S9     base         SIGNOFF PASS, 28 passed                       ad8a51d5
E11    ECO          SIGNOFF PASS, 29 passed                       f2f6110c
W6     fast         SIGNOFF PASS, 28 passed                       041b470f
A10    spare        SIGNOFF PASS, 28 passed                       7c2f24c1
MC7    metal        SIGNOFF PASS, 29 passed                       9dd16740
LP18   low-power    SIGNOFF OPEN, 27 passed, goals open           da1b5671
V10    low-power    SIGNOFF FAIL, 28 passed, goals failed
=====  ===========  ============================================  ===========

The DEF column gives the first eight hex digits of each final DEF's
SHA-256. The first five equal release 1.2's and release 1.3's, so their
figures stand. LP18's equals development run LP16's.

Low-power revision
------------------

Sign-off (LP18)::

    SIGNOFF OPEN bayadere_lp (not signed off): 27 passed; open: goals
    logic_power_mw 56.803   clock 19.778   sequential 17.306   combinational 19.719
    setup_slack_ns 0.730198 (ss)   hold_slack_ns 0.086708 (ff), 0.463 (ss)
    clock_slew_ps 119.612   power_mw 133.846   ir_drop_pct 0.365

The electrical item passes with no pending row. The top-level row of the
power table holds 12.996 mW of combinational power (12.685 mW in LP12), and
``make lp-power-table`` splits it by purpose (the specification, *Top-level
cells*).

Own checks on LP18, from their logs::

    free area     1.0635 mm2, cells 0.4987 mm2, utilization 46.9%
    spares        1242 cells, 2.87% of 43250 placed cells, 0.0111 mm2, 1.0 points of utilization
    check_floorplan: PASS
    clk        6726 sinks (20 macro pins)  insertion 3.516 ns  earliest 3.049 ns  mean 3.221 ns  skew 0.467 ns
    axil_clk    251 sinks (0 macro pins)  insertion 3.008 ns  earliest 2.975 ns  mean 2.995 ns  skew 0.033 ns
    clock_insertion: FAIL: ss_100C_1v60, clk insertion 3.516 ns over 3.500 ns
    clk        6726 sinks (20 macro pins)  insertion 1.964 ns  earliest 1.678 ns  mean 1.794 ns  skew 0.286 ns
    clk        6726 sinks (20 macro pins)  insertion 1.297 ns  earliest 1.104 ns  mean 1.188 ns  skew 0.193 ns
    RESET CHECK PASS

The last two clock lines are tt and ff, which pass. The placed netlist is
proved equal to the metal RTL (EQUIVALENT, exit 0), the gate fault cases
fail as they must, scan shift passes on all eight chains of the final
netlist with the gates open, and the six hand-off models are within their
limits against flat timing.

The clock report on sign-off's SPEF (``make lp-signoff-clock-report``)
reads the tree later than the flow's, and the worse figure stands::

    clk        6726 sinks (20 macro pins)  insertion 3.578 ns  earliest 3.084 ns  mean 3.282 ns  skew 0.494 ns
    axil_clk    251 sinks (0 macro pins)  insertion 3.022 ns  earliest 2.997 ns  mean 3.011 ns  skew 0.025 ns
    clock_insertion: FAIL: ss_100C_1v60 on build/signoff/bayadere_lp/parasitics/ss_100C_1v60.spef, clk insertion 3.578 ns over 3.500 ns
    clk at tt 2.017 / 0.308 ns, at ff 1.329 / 0.206 ns: PASS

The long nets on both extractions (``make lp-long-nets``)::

    long_nets: 10 nets over 700 um and 0 named pins; far-end slew at ss over 0.50 ns: flow 0, sign-off 0; worst flow 0.418 ns at load_slew26192/A, worst sign-off 0.435 ns at load_slew26192/A

On default-width wires the two extractions now differ by 4% at the worst
pin.

Not run
-------

* ``make signoff-lp`` as one target, which stops at the clock report.
* The other five revisions' clock reports on sign-off's SPEF were not run
  again on this build: their DEFs and sign-off runs equal release 1.3's, on
  which record *Extraction of long wires* ran them.
