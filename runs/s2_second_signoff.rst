S2: second whole sign-off run
=============================

``make signoff RECORD=1`` on commit a116af1 rebuilt nothing (the layout of
R7 was current), ran the project's own checks on the final layout and then
the whole sign-off run (24 minutes at 8 cores)::

    RESET CHECK PASS
    check_floorplan: PASS
    clock_insertion: PASS (insertion <= 3.5 ns, skew <= 0.6 ns, balance <= 0.6 ns)
    scan shift: 8 passed, 0 failed
    PASS  slack        45 of 45 items passed
    PASS  antenna      1 of 1 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bayadere: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against S1 the fixes of *First whole sign-off run* and *SRAM pin antennas*
cleared every miss:

==============  =============  ===========
Item            S1             S2
==============  =============  ===========
electrical      FAIL, 1 pin    PASS
antenna         FAIL, 2 nets   PASS
lvs             FAIL, macros   PASS
drc             FAIL, 4 npc.2  PASS
Setup (ns)      +1.000         +0.766
Hold (ns)       +0.089         +0.091
Cells placed    41,035         40,855
==============  =============  ===========

Setup fell by 0.23 ns with the new placement that the padding beside and2_0
gave, and it stays positive at every corner in both modes. The own clock
report gives clk an insertion of 3.318 ns with all 20 SRAM clock pins and a
skew of 0.248 ns, on estimated wires. Nothing was left unrun; the figures
that rest on SRAM timing, power and IR drop are estimates, since the SRAMs
have typical views only. The record check compared nothing in this run,
since it wrote the record; later runs are held within 2% of it.

Worst paths by class
--------------------

We took the worst path of each class from the timing data of this run with
``scripts/path_classes.tcl`` (``openroad -no_init -no_splash -exit
scripts/path_classes.tcl``, with the run's folder in ``SIGNOFF_DIR``, by default
``build/signoff/bayadere``). Each mode and corner is timed in a session of its
own, which reads the libraries, routed database, extracted parasitics and
constraints that the sign-off run's own timing step read. A session stops
unless it gives that step's worst slacks again (setup +0.766 ns, hold
+0.432 ns at ss_100C_1v60 and +0.091 ns at ff_n40C_1v95). The table, the full
path reports and the worst path of each SRAM read port are in
``build/path_classes``.

Depth counts the cells of the data path, the launching register or macro
included. A stage is one cell with the wire that it drives. Setup in the func
mode at ss_100C_1v60 (the removal row is a hold-side check at the same
corner):

.. list-table::
   :header-rows: 1

   * - Class
     - Start
     - End
     - Slack (ns)
     - Depth
     - Largest stages (ns)
   * - SRAM read, prior banks, port 1 (estimate)
     - ``u_prior_strip.bank[0].u_sram.u_macro/dout1[18]``
     - ``u_prior_strip.bank[0].capture[18]/D``
     - +3.217
     - 5
     - buf_4 0.43, SRAM 0.41, buf_4 0.39
   * - SRAM read, prior banks, port 0 (estimate)
     - ``u_prior_strip.bank[0].u_sram.u_macro/dout0[22]``
     - ``u_prior_strip.ord_rdata[22]/D``
     - +2.139
     - 8
     - a221o_1 0.60, a22o_1 0.49, buf_4 0.47
   * - SRAM read, current banks (estimate)
     - ``u_cur_strip.bank[1].u_sram.u_macro/dout1[28]``
     - ``u_cur_strip.p1_capture[1][28]/D``
     - +3.029
     - 6
     - SRAM 0.43, inv_6 0.32, inv_6 0.31
   * - Capture registers to rotator
     - ``u_prior_strip.bank[7].capture[31]/Q``
     - ``u_word_rotator.win_data[159]/D``
     - +6.313
     - 13
     - sdfxtp_2 0.74, bufinv_8 0.50, bufinv_8 0.50
   * - Rotator to array rows
     - ``u_word_rotator.win_data[32]/Q``
     - ``u_sad_array.row[3].u_row.difference_q[1][7]/D``
     - +1.245
     - 19
     - fa_1 0.93, fa_1 0.93, fa_1 0.92
   * - Kernel register to array rows
     - ``u_cur_strip.kern_data[96]/Q``
     - ``u_sad_array.row[2].u_row.difference_q[12][6]/D``
     - +1.114
     - 17
     - fa_1 1.00, fa_1 0.97, fa_1 0.96
   * - Array internal (partial sums)
     - ``u_sad_array.row[3].u_row.difference_q[0][1]/Q``
     - ``u_sad_array.row[3].u_row.partial_q[0][8]/D``
     - +0.766
     - 12
     - fa_1 1.15, fa_1 1.11, fa_1 1.06
   * - Array accumulate
     - ``u_sad_array.row[1].u_row.partial_q[1][0]/Q``
     - ``u_sad_array.row[1].u_row.sad[14]/D``
     - +1.094
     - 24
     - fa_1 1.05, fa_1 1.04, fa_1 0.98
   * - West inputs (current stream)
     - ``cur_tuser``
     - ``u_cur_strip.fifo_data[0][14]/D``
     - +1.650
     - 14
     - or2_4 0.59, or2_4 0.59, buf_4 0.40
   * - West outputs
     - ``u_cur_strip.cur_tready/Q``
     - ``cur_tready``
     - +5.370
     - 3
     - sdfrtp_1 0.75, buf_2 0.36, buf_6 0.35
   * - South inputs (prior and blend streams)
     - ``blend_tready``
     - ``u_out_stream.load_total[2]/D``
     - +0.936
     - 15
     - buf_12 0.47, and2b_1 0.42, inv_8 0.34
   * - South outputs
     - ``u_out_stream.blend_tdata[53]/Q``
     - ``blend_tdata[53]``
     - +3.044
     - 7
     - sdfxtp_1 0.72, buf_6 0.35, buf_16 0.34
   * - North inputs (AXI4-Lite)
     - ``s_axil_araddr[4]``
     - ``u_axil_regs.s_axil_rdata[26]/D``
     - +5.946
     - 18
     - a32o_2 0.55, and2_2 0.55, buf_16 0.40
   * - North outputs (AXI4-Lite, irq)
     - ``u_axil_regs.s_axil_bresp[1]/Q``
     - ``s_axil_bresp[1]``
     - +10.575
     - 5
     - sdfxtp_2 0.73, clkbuf_2 0.35, buf_6 0.33
   * - North inputs (scan)
     - ``scan_in[6]``
     - ``u_prior_strip.ord_rdata[39]/SCD``
     - +3.268
     - 6
     - buf_1 0.30, inv_6 0.27, clkbuf_1 0.24
   * - North outputs (scan)
     - ``u_prior_strip.bank[5].capture[30]/Q``
     - ``scan_out[6]``
     - +2.758
     - 8
     - sdfxtp_1 0.72, buf_6 0.35, buf_12 0.35
   * - clk to axil_clk
     - ``u_sequencer.frame_cycles[4]/Q``
     - ``u_axil_regs.s_axil_rdata[4]/D``
     - +6.986
     - 8
     - a211o_2 0.75, sdfxtp_1 0.73, a22o_2 0.56
   * - axil_clk to clk
     - ``u_axil_regs.start_level/Q``
     - ``u_sequencer.weights[109]/D``
     - +4.233
     - 17
     - or3_2 1.21, sdfxtp_1 0.84, buf_2 0.40
   * - Reset ports to synchronizers (recovery within 12 ns)
     - ``rst_n``
     - ``u_core_reset.sync_first/RESET_B``
     - +5.771
     - 2
     - buf_8 0.30, buf_1 0.28
   * - Reset release, recovery
     - ``u_core_reset.sync_last/Q``
     - ``u_out_stream.blend_tvalid/RESET_B``
     - +7.481
     - 13
     - sdfrtp_1 0.67, clkbuf_2 0.37, buf_6 0.36
   * - Reset release, removal
     - ``u_axil_reset.sync_last/Q``
     - ``u_axil_regs.s_axil_arready/RESET_B``
     - +0.504
     - 3
     - sdfrtp_1 0.65, buf_4 0.31, mux2_2 0.28
   * - Synchronous reset (srst_n)
     - ``u_core_reset.hold_last/Q``
     - ``u_min_tracker.read_index[2]/D``
     - +2.273
     - 31
     - sdfxtp_2 0.71, or2_0 0.60, buf_4 0.44

The worst hold path at ff_n40C_1v95 is the same in both modes:

.. list-table::
   :header-rows: 1

   * - Mode
     - Start
     - End
     - Slack (ns)
     - Depth
     - Largest stages (ns)
   * - func
     - ``u_warp_blend.stage_t[3][1]/Q``
     - ``u_warp_blend.stage_t[4][1]/D``
     - +0.091
     - 1
     - sdfxtp_2 0.23
   * - shift
     - ``u_warp_blend.stage_t[3][1]/Q``
     - ``u_warp_blend.stage_t[4][1]/D``
     - +0.091
     - 1
     - sdfxtp_2 0.23

The array internal class sets the setup margin. Its worst path is a partial sum of row 3
(E4 to E5), two carry-save levels and a ripple carry, in which nine fa_1
cells take 8.87 ns of the 10.23 ns from the clock pin to D. The south inputs
come next among the classes (``blend_tready`` through 15 cells into
``out_stream``, +0.936 ns). Outside the classes the vector median (+0.805 ns)
and the warp's path from the window register (+0.848 ns) come as close.

The hold margin is set by a register-to-register shift inside ``warp_blend``
with no cell between Q and D. The nearest classes are the north inputs
(``s_axil_wstrb[2]``, +0.099 ns) and a scan hop inside the array (+0.108 ns).
The scan flops' D and SCD hold checks both stand whatever ``scan_en`` is, so
the two modes give the same hold paths. A shorter period leaves hold as it is.

SRAM read margin
~~~~~~~~~~~~~~~~

The *Bayadere-MCP specification* (section *SRAM read margin*) derives a
margin of 3.81 ns on the premise that "the capture registers beside the read
pins take it at the next rising edge, half a cycle later". The worst port-1
path of this run, bank 0 into ``capture[18]``, splits as follows (ns,
estimates from the typical SRAM view):

===============================================================  =============  ========
Item                                                             Specification  S2
===============================================================  =============  ========
Half period                                                      6.00           6.000
Setup uncertainty                                                -0.36          -0.360
Data after the falling edge, with the 10% derate                 -0.53          -0.407
Wire from the read pins to the capture register                  -0.20          -1.235
Capture flop setup                                               -0.50          -0.468
Skew between the macro clock pin and the capture flop            -0.60          -0.312
Margin                                                           3.81           3.218
===============================================================  =============  ========

The skew is 0.381 ns less 0.069 ns of common clock path. The margin is
0.59 ns short of the specification's because the capture register is not
beside the read pin. It lies 1,162 um away in the south channel, reached
through four repair buffers. Banks 2, 3, 5, 6 and 7 keep their capture
registers within 420 um and give 4.10 to 4.21 ns. Below 3.81 ns fall banks 0
and 1 at the west end (843 to 1,162 um, +3.217 and +3.345 ns), bank 4
(+3.631 ns at 434 um) and the three current-bank read ports whose capture
registers lie 991 to 1,198 um away (+3.029 to +3.245 ns). Port-0 reads of
the prior banks pass the output-row selection before ``ord_rdata`` and give
+2.139 ns at worst. No layout step keeps the capture registers at their
banks.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

The functional constraints put no exception on paths between ``clk`` and
``axil_clk`` (no false path, multicycle path, maximum delay or clock group),
because ``axil_clk`` is divided from ``clk`` outside the block and arrives in
phase. Every crossing is therefore timed between the nearest rising edges,
12 ns apart in both directions, with the capturing clock's setup
uncertainty (0.72 ns into ``axil_clk``, 0.36 ns into ``clk``). A signal from
``clk`` to ``axil_clk`` is held for two core cycles, which the constraints do
not claim, so this check is conservative.

The constraints bound the release from each reset port to 12 ns with the
clock latency ignored, and take no hold or removal check from the ports.
From the synchronizers' outputs, recovery leaves +7.481 ns and removal
+0.504 ns at ss_100C_1v60 (+0.151 ns at ff_n40C_1v95). In the shift mode
``test_mode`` bypasses the synchronizers, so no release path starts at them.

A 10% shorter period
~~~~~~~~~~~~~~~~~~~~

A further session (``PATH_CLASSES_PERIOD``, 10.8 ns unless set) times the
same layout with ``clk`` at 10.8 ns and ``axil_clk`` at 21.6 ns, setup
uncertainty at 3% of each, and port budgets and the reset bound unchanged. Of the classes, the array fails first and by
most:

==============================  ===========  ============
Path                            12.0 ns      10.8 ns
==============================  ===========  ============
Array internal                  +0.766       -0.398
Vector median                   +0.805       -0.359
Warp, from the window register  +0.848       -0.316
South inputs                    +0.936       -0.228
Minimum tracker                 +0.957       -0.207
Array accumulate                +1.094       -0.070
Kernel register to array rows   +1.114       -0.050
Rotator to array rows           +1.245       +0.081
SRAM read, prior port 0         +2.139       +1.575 (est.)
SRAM read, prior port 1         +3.217       +2.653 (est.)
==============================  ===========  ============

In all, 63 setup endpoints fail with a total of -8.384 ns, 36 of them in the
array, 18 in the warp, 5 in the minimum tracker, 3 in the vector median and
one in the output stream. What we would try next:

* The array cannot take a pipeline stage, since the architecture fixes it at
  six cycles from the read address to the sums. Retiming within it does not
  help either, as its three arithmetic stages are short by 0.39 ns together
  (+0.081, -0.398 and -0.070 ns). The stage before them, capture to rotator,
  has 5.149 ns to spare but ends at the window and kernel registers that the
  subtraction needs. The partial sums and the accumulator need a faster
  carry-propagate adder than the fa_1 ripple chain, built as a
  parallel-prefix adder in ``sad_row`` or chosen by synthesis at the shorter
  period. Larger full adders come second.
* The vector median and the minimum tracker have spare cycles in the
  schedule (the specification gives the median 32 cycles for its result and
  the tracker 40 from the last offset), so each can take a register stage.
* The warp's row timing is fixed by the slot schedule, so its path from the
  window register needs sizing or a placement of the warp closer to those
  registers.
* ``blend_tready`` should only select between two prepared next states of
  ``out_stream``, as TVALID does for the prior strip's TREADY register.
* The SRAM reads keep at least 1.5 ns at 10.8 ns. Even so, a placement region
  for each bank's capture registers at its read pins would return the
  1.0 ns that the wire now takes from the known risk.
