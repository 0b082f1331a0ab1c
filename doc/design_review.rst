Design review
=============

The plan was reviewed against the requirements before any design work, by
people who had no part in it, in three passes: ordinary operation, limits and
errors, and budgets. A second reading of the plan added four cases. Each row
gives the failing case, its severity, the fix that the specification now
carries (or the reason for none), and the test or run that covers it. Bench
runs are named by their plusargs (``test=NAME``), and layout runs by their
record in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A beat credit of eight rows at each tile-row warp frees no real row at
       the top of the frame, so rows 44..51 overwrite slots 0..7 while they
       are still read; a clamped release never frees rows 504..511 and the
       next frame deadlocks.
     - serious
     - Occupancy kept as row pointers. The lowest live prior row becomes
       ``8i`` when the gap with the warp of tile (i, 15) ends, and the
       pointers clear after the frame.
     - ``test=frames`` and ``test=workload``: back-to-back CONTINUOUS frames
       at N = 16, 64 and 512 in which every row is distinct, so a slot read
       too early or too late changes the output. The slot checker in
       ``tb/strip_checker.sv``, bound to both strips, stops at the first read
       word that does not hold the row and frame that the schedule asks for.
       It passed all twelve runs and failed on a release at tile column 14:
       ``prior slot 26 bank 4, warp tile 159 read 0: expected row 70 of frame
       1 (slot 26), found row 114 of frame 1`` (``test=workload``). It runs in
       ``make slot-check`` and CI, not in the sign-off bench, which may not
       reach inside the design.
   * - O2
     - In CONTINUOUS mode the next frame's first rows overwrite slots that
       still hold the last rows of the current frame.
     - serious
     - A stream takes no beat past the frame's 16N-th until the frame ends.
     - ``test=frames`` and ``test=workload`` with both streams always valid.
       The slot checker failed on row pointers that are not cleared at the
       frame start: ``prior slot 0 bank 0, SAD tile 1 offset 6 kernel row 0:
       expected row 0 of frame 4 (slot 0), found row 44 of frame 4``
       (``test=frames``). It also failed on a frame that ends while its last
       slot still reads: ``prior slot 15 bank 4, warp tile 31 read 0:
       expected row 15 of frame 1 (slot 15), found row 15 of frame 2``
       (``test=frames``).
   * - O3
     - Current beats written only in gap cycles cannot fill the 192 beats that
       tile (0, 0) needs.
     - serious
     - Current beats are written in every cycle without a kernel read.
     - ``test=late_current`` and the frame_cycles figure of
       ``test=workload``.
   * - O4
     - The minimum SAD is lost over the 18-tile lag to the blend, so a tile
       takes its neighbour's weight.
     - moderate
     - The weight index is stored with the vector in the median rows.
     - ``test=cases``: sixteen distinct weights over tiles that span all
       indices.
   * - O5
     - At tile columns 0 and 15 the edge sample lies in the other rotator
       half.
     - minor
     - Edge replication after the two halves meet, at the window register.
     - ``test=cases``: distinct edge columns with motion toward both edges.
   * - L1
     - A reset of one domain leaves START and the core's copy unequal, so an
       unrequested frame starts; START during a core reset answers OKAY and
       acts later.
     - serious
     - START is a level cleared by the acknowledge or during a core reset;
       the core acts on a rising edge with a previous-value flop reset to 1
       and drops a pending start while the AXI4-Lite domain is in reset; a
       write commits once, guarded by a flop on the slots' own reset; START
       during a core reset answers SLVERR.
     - ``test=start_reset``.
   * - L2
     - A core reset in mid-frame leaves every later frame out of step with
       the detector.
     - serious
     - At each frame start every input stream discards beats until TUSER,
       and DISCARDED_BEATS counts them.
     - ``test=midframe_reset``, including a dropped beat.
   * - L3
     - Asynchronous reset assertion changes crossing flops inside the other
       domain's setup window.
     - moderate
     - Only the synchronizers and port handshake flops see the asynchronous
       reset. See also case S3 below.
     - ``test=resets`` and the crossings report of sign-off.
   * - L4
     - The tie rule did not order mirror-image lateral candidates.
     - moderate
     - Ties go to the smallest ``|dx| + |dy|``, then the smaller dy, then the
       smaller dx.
     - ``test=cases``: the mirror-tie pattern and a flat frame.
   * - L5
     - A weight-table update written over several accesses straddles a frame
       start.
     - minor
     - A shadow set copied at the frame start after APPLY (or START), with
       APPLY_PENDING.
     - ``test=apply``: APPLY in the cycle of a frame start and the cycles
       before and after.
   * - B1
     - The planned clock route reaches bank 0's clock pin over 3.49 mm, 2.7
       to 3.7 ns against the 3.5 ns insertion limit.
     - serious
     - A trunk on the shortest route from the north-west corner toward the
       south-east, one leaf level at the macro clock pins, no flop east of
       x = 1,900 um in the south channel.
     - The trial tree on the placed design, with insertion and skew from
       ``scripts/clock_insertion.tcl``, macro clock pins included: 3.396 ns
       in run P2 on estimated wires. On extracted wires the routed tree
       read 3.637 ns (run C1), and 3.411 ns with 0.452 ns of skew after the
       padding change of run R8 (run S3).
   * - B2
     - LANES = 8 misses throughput (573,440 cycles a frame) and narrows the
       outline below the row of four banks.
     - serious
     - LANES = 16.
     - The first synthesis count, and the frame_cycles figure of
       ``test=workload`` against the goal of 310,000.
   * - B3
     - The outline's width margin rests on unshown cell growth.
     - moderate
     - Outline sized from the placed cell area at RTL freeze; gaps and end
       halos shrink first below 2,060 um.
     - ``scripts/check_floorplan.tcl`` (utilization and width): 44.9% of
       the free area and a 2,197.88 um core in run S2.
   * - B4
     - 56 port-1 address nets leave the bottom and right edges of the banks
       through the narrow gaps.
     - moderate
     - Each bank's read-address register sits in its outer channel and is
       loaded one cycle ahead.
     - Global route with no overflow in the gaps (runs P1, P2 and R4, with
       the congestion map in their records).
   * - B5
     - Current bank 0's left pins and the current-stream pins share one
       narrow strip.
     - moderate
     - Stream pins at the heights of the channels above and below current
       bank 0.
     - The pin placement of ``flow/floorplan.tcl``, the pin-side check, and
       global route with no overflow at the west edge (run P2). All stream
       pins face the channel below current bank 0, because pins above it
       overflowed the strip west of the bank (run P1).

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After the change to 8-beat prior bursts, a burst that opens just
       before a gap competes with the eight blended rows for port 0, and the
       warp has no storage, so a beat or a row is lost.
     - serious
     - An 8-entry reorder write buffer between the blend and port 0 in the
       base revision. Prior writes have priority, the buffer drains in free
       port-0 cycles, and a warp starts only with the buffer empty. Prior
       TREADY never falls for a port-0 conflict.
     - A bench assertion in every run that prior TREADY falls only after a
       beat whose index is a multiple of eight minus one, and an RTL
       assertion that the reorder write buffer never overflows.
   * - S2
     - Held back by the DMA for 5,000 cycles, the output reorder slots of
       tile row i are overwritten by the warps of tile row i + 2 before they
       leave.
     - serious
     - The warp of tile (i, 0) waits until every row of tile row i - 2 has
       been accepted on the blend stream.
     - ``test=backpressure``: blend_tready low for 5,000 cycles in mid-frame.
   * - S3
     - The synchronizer output falls asynchronously, so control flops that
       take it as a synchronous reset can split between reset and next state
       and flag a false DONE in the other domain.
     - serious
     - Each domain's control reset is the synchronizer output passed through
       two more flops without asynchronous clear. Ports stay closed until it
       releases, four cycles after the reset pin rises.
     - ``test=resets``, ``test=midframe_reset`` (no DONE, no irq), and the
       crossings report.
   * - S4
     - START written during a frame is either lost or locks out all later
       starts, depending on when the core acknowledges it.
     - serious
     - The rising edge is kept as a pending start, which begins a frame once
       none is running and is acknowledged only then.
     - ``test=start_queue``.

ECO review
----------

The 8-beat burst ECO changes the prior strip's occupancy rules, so its
section of the specification was reviewed before the patch was final, by a
reviewer who had no part in it and had the requirements, the specification
and the patch only. The review worked through half slots released while a
warp or a SAD still reads them, the frame's top and bottom edges at N = 16,
24, 64 and 512, back-to-back CONTINUOUS frames, the reorder area, and a core
reset in mid-burst, partly in a simulation of the two changed units alone.
It found these faults, both fixed in the patch and the specification:

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The window of tile 14 also reads words 0 and 1 of its rows, past the
       right frame edge. At N = 64 with a vertical vector of -8 samples, the
       DMA offers beat 0 of row 44 (early, by the new left pointer) in the
       cycle that issues c = 272 of the gap of (1, 14). Port 0 then writes
       banks 0 and 1 at address 0 while port 1 reads row 0 there, and the
       strip's assertion that port 0 never writes the word that port 1 reads
       fails.
     - moderate
     - Banks that would read words past the right edge (banks 0 and 1 for
       tile 14, banks 0..3 for tile 15) are not enabled on port 1. Edge
       replication never used those words.
     - The strip's same-word assertion in every run of the ECO revision, and
       the directed case in the ECO revision's ``test=frames``: a frame whose
       prior is the current frame moved by eight rows (a vertical vector of
       -8 samples), with the DMA holding beat 0 of row 8i+36 until the cycle
       that issues c = 271 of the gap of (i, 14). The patch as it stood
       before the fix failed there on the assertion.
   * - E2
     - The section stated that TREADY rises in the fourth and fifth cycles
       after the cycle that issues c = 287, one cycle later than the RTL's
       register stages give.
     - minor
     - The third cycle for the left half and the fourth for the right half,
       in the text and in the port table.
     - The ECO revision's directed burst test checks the rise cycle.

The cases that the review found correct: the last readers of columns 0..63
(warp (i, 8) and SAD (i+1, 8)), the left pointer at i = 0 and 1, bounds at
N - 1 for N = 16 and 24, the last tile rows, clearing at launch for
back-to-back frames, a shadow copy that lowers N at the frame start, no fall
of TREADY inside a burst through the TUSER search and framing errors (random
TVALID at 1% to 100%), the reorder area and port-0 priority, a core reset in
mid-burst, and the size of about 90 cells before E1's fix.

Review of the 100 MHz grade
---------------------------

The plan of the fast revision was read against the requirements by one
reviewer who had no part in it, hunting budgets, modes and limits. Each
finding's fix is in the plan and in the specification's section on the fast
revision.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Port budgets scaled with the period (west 4.0 ns, south 5.0 ns) hand
       0.8 to 1.0 ns to the neighbours, whose delays do not shrink with this
       clock. With the fixed outside delays, S3's path from ``blend_tready``
       to ``load_total`` (4.43 ns inside) would miss by 0.73 ns at 10 ns and
       the west inputs by 0.13 ns.
     - serious
     - The limits keep 4.8, 6.0 and 10.8 ns. The paths that a port decides
       late prepare both next values a cycle ahead and let the port select.
     - Run T1's port classes and the port items of the fast revision's
       sign-off runs (W1, W2).
   * - F2
     - The locked bench predicts TREADY releases to the cycle, and the slot
       checker expects read addresses one cycle after issue. A stage added to
       the warp, which already missed at 10.8 ns, fails the frames test by 24
       cycles at N = 64.
     - serious
     - Timing is closed without added latency, and the trial lists the warp,
       median, tracker, sequencer and accumulate classes. A latency change
       would be listed and reported.
     - The locked bench on the fast sources at 10 ns (``make fast-bench``,
       twelve runs), the slot checker on them (``make fast-slot-check``) and
       run T1's class table.
   * - F3
     - A floorplan stage that sizes the outline from the netlist grows the
       die past the goal, and the base check's 45% band leaves room for
       about 3,000 cells.
     - moderate
     - The outline, rows, macros and pins are read from the base
       revision's floorplan, the floorplan check holds die, macros and every
       port to it exactly, and utilization to at most 50%. The specification
       gives the speed changes an area budget.
     - ``make fast-final-floorplan-check`` on the fast layout.
   * - F4
     - "Every capture register beside its bank" cannot hold for
       ``ord_rdata``, which selects among four banks 1,530 um apart.
     - moderate
     - Single-bank capture registers stand in bands beside their banks.
       ``ord_rdata`` was to stand at the centre of its bank row; the layout
       runs showed that band missing the read and crowding the channels, so
       it is left to the placer with a NAND select, and has its own row in
       the margin table.
     - The SRAM read classes of the fast revision's sign-off run (W2), and
       the layout runs in the L1 record.
   * - F5
     - Shift-mode models "for every revision" would change release 1.0's
       hand-off and could fail its ``make signoff`` with no layout change.
     - moderate
     - Shift models of the base and ECO revisions are added views from the
       unchanged release 1.0 layouts, marked as coming with release 1.1. A
       miss would be listed against that revision.
     - ``make handoff-check`` for each revision, func and shift models at
       three corners, and ``make handoff-check-faults``.

Review of the spare cells and the metal-only change
---------------------------------------------------

The release 1.2 plan was read for its electrical, logical and physical
hazards. Each finding's fix is in the plan and in the specification's
sections on the spare and metal revisions.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A change net between the register file, the sequencer's copy and the
       median registers runs 700 to 900 um, where a 1x gate or flop reaches
       about 2 ns of slew, and no cell may be added or resized.
     - serious
     - Every island holds 2x gates and two BUF_4 repeaters, control
       registers lie within 100 um of an island, the change's script puts
       repeaters on every long net, and the stage reads slew on extracted
       wires against a 0.4 ns target.
     - The metal revision's sign-off electrical items (MC4, MC5, V8) and the stage's
       slew report (``build/metal/pnr/eco.rpt``), which still lists 14 pins
       over the target, all under 0.5 ns.
   * - G2
     - Copying the changed registers' fan-in cones needs about 36 cells and
       types that no island holds.
     - serious
     - The new logic is synthesized with the island cell types alone and
       joins the existing registers at their data inputs. Islands hold
       NOR2B, AND2B and A22O, and six islands stand within 100 um of the
       median registers.
     - ``make metal-eco-logic`` (fails on a non-island cell in
       ``make metal-eco-logic-fault``) and the spare report of ``make
       metal-edits``; ``make metal-edits-equivalence`` proves the patched
       netlist.
   * - G3
     - The stitcher ends chains on the last flop of a band, so a spare flop
       with D tied could end a chain.
     - moderate
     - Spare flops go between two neighbours of a chain, never after the
       last flop, shared out so that the clk chains stay balanced, and the
       floorplan check knows them.
     - ``make spare-final-floorplan-check`` (no chain ends on a spare;
       ``spare-floorplan-check-faults`` fails on a chain that does) and
       ``make spare-final-scan-shift`` on run A7.
   * - G4
     - The router places antenna diodes in an ECO run, which would fail the
       metal revision's frozen base layers.
     - moderate
     - Only the changed nets are routed, every other wire held as special
       wiring, with the router's diode insertion off, and the stage compares
       every component with the spare revision's DEF before sign-off.
     - The frozen check of the metal revision (8 of 8 items) and the
       stage's comparison in ``build/metal/pnr/eco.rpt``.

Review of the low-power revision
--------------------------------

The release 1.3 plan was read for its clock, proof and power hazards. Each
finding's fix is in the plan and in the specification's section on the
low-power revision.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A gate as the last stage before its registers is slower than the
       leaf buffer it stands for. At ss ``sdlclkp_4`` takes 0.44 to 0.66 ns
       at 0.03 to 0.10 pF and ``sdlclkp_1`` passes 0.47 ns of slew at
       0.03 pF, against 0.30 to 0.38 ns for ``clkbuf_16``. A gated leaf at
       the spare revision's latest arrival would pass the 3.5 ns insertion
       limit and the 0.6 ns skew limit.
     - serious
     - Only ``sdlclkp_4``. Gate copies drive their registers directly, at
       most eight within 80 um (about 0.035 pF), from gate taps that hang
       on the ribs like plain taps and are padded by the mean arrival at the
       gated registers, so a gate stands in the place of the tap and the
       tree below it rather than adding a stage.
     - The clock report with the gates at ss, tt and ff on extracted wires
       (``make lp-final-clock-report``, with gate load and slew limits and
       its fault targets) and the sign-off clocks and electrical checks;
       runs LP1 (insertion 3.569 ns with gates behind the taps) to LP28.
   * - H2
     - An enable moved a cycle early into a new register has no
       counterpart in the metal revision's RTL, and the routed netlist could
       no longer be proved equal to it.
     - serious
     - No enable is moved and no register is added. The gates are inferred
       from the registers' own enables, which leave about 10.6 ns at 12 ns
       for their decode, and the RTL is the metal revision's unchanged.
     - ``make lp-equivalence`` (placed netlist against the metal RTL, in
       CI) and the sign-off equivalence of the routed netlist.
   * - H3
     - The goal takes 14.0 mW off 70.0 mW of standard-cell power, and the
       named low-duty groups save 9 to 11 mW, so gating alone has no margin.
     - moderate
     - The goal stays. The tree is the second lever (leaves sized to their
       load, gate taps instead of clusters, fewer pads), the trial
       syntheses weight the gating by the workload, and the specification
       budgets each lever in mW beside its measured saving.
     - The trial syntheses LS1 to LS3, the power tables of ``make
       lp-power-table`` and the sign-off power figures of the low-power run
       beside the metal revision's.
