T1: fast revision trial at 10 ns
================================

The trial took the ECO revision's sources unchanged, synthesized them at
10 ns and placed them on the base revision's outline with the fast
revision's floorplan as it stood, scan flops and clock gates in, setup
uncertainty and 5% derates from the fast constraints::

    make BUILD=<trial folder> FAST_PATCHES= fast-place
    PATH_CLASSES_DEF=<trial folder>/fast/pnr/4_place.def PATH_CLASSES_SDC=constraints/fast/func.sdc \
      PATH_CLASSES_PERIOD= openroad -no_init -no_splash -exit scripts/path_classes.tcl

``scripts/path_classes.tcl`` read the placed DEF with placement parasitics
and ideal clocks (``scripts/path_classes_trial.tcl``), so the clock tree's
skew and the routed wires are not in these figures. S3's classes at 12 ns,
with propagated clocks and extracted wires, predicted 0.6 to 1.2 ns short
for the array at 10 ns. At placement the trial was short by 0.25 ns at
worst, but every class of the array, the streams and the warp had less than
0.5 ns, which the tree's skew (0.45 ns in release 1.0) and routing take.

The second column is the placement of L14, the layout that went on to
sign-off, with both patches of ``fast/``. Setup slack in ns at
ss_100C_1v60, depth in cells; SRAM figures are estimates.

=========================  =======  =====  =======  =====
Class                      T1       Depth  L14      Depth
=========================  =======  =====  =======  =====
SRAM read, prior port 1    3.503    2      3.227    3
SRAM read, prior port 0    -0.247   13     0.591    13
SRAM read, current banks   3.132    3      3.117    3
Rotator to array rows      0.226    18     0.550    18
Kernel to array rows       0.232    17     0.584    20
Array internal             -0.074   23     0.470    22
Array accumulate           -0.074   23     0.470    22
Minimum tracker            0.928    29     0.935    25
Vector median              0.438    23     0.854    23
Warp and blend             0.382    24     0.360    27
Sequencer                  1.170    25     1.363    30
West inputs                0.267    10     1.170    10
South inputs               0.468    10     0.488    9
South outputs              2.167    4      2.023    4
North inputs               3.433    16     3.066    16
axil_clk to clk            3.337    15     3.094    22
Whole design               -0.247   13     0.360    27
=========================  =======  =====  =======  =====

The worst paths of T1 and their fixes:

* Array internal and accumulate: ``partial_q`` to ``sad``, a ripple of
  ``fa_1`` cells at 1.1 ns each. The partial sums and the accumulate became
  carry-save stages with parallel-prefix adders (``sad_row``), registers
  kept.
* SRAM read, prior port 0: bank 1's ``dout0`` to ``ord_rdata`` through
  ``a22o`` and ``a221o`` select gates placed apart, 0.86 and 0.53 ns. The
  select became a NAND at each bank and a NAND of four at the register
  (``prior_strip``); the centre bands tried for it are in the L1 record.
* West inputs: ``cur_tvalid`` to ``cur_tready`` through ripple room
  comparisons. The store decision and both TREADY values are prepared, and
  the comparisons are prefix trees (``cur_strip``).
* South inputs: ``blend_tready`` to ``rows_sent``. Every register that the
  port steers has both next values prepared (``out_stream``).
* Warp, median and sequencer: the weight as Booth digits ahead of its 16:1
  select, the median's read row and column a step ahead, and prefix
  incrementers for the 32-bit counters.

Each change passed the locked bench at 10 ns (``make fast-bench``, twelve
runs) and the four-state reset check before it went into a layout. No unit
gained latency. Synthesized cells rose from 27,685 to 30,759 (0.309 to
0.327 mm2).

The changes add no pipeline stage and change no unit's place in the
schedule, so they had no architecture review of their own. The output
stream, the warp and the vector median change registers (see the
specification's table), so the equivalence checker cannot pair the fast RTL
with the ECO revision's register by register, and the locked bench is the
check. The fast netlists are proved against the fast RTL: the placed one by
``make fast-equivalence`` in CI, the routed one by the sign-off command's
equiv check.
