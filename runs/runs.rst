Runs
====

One row per layout run that decided something, at 8 threads. Setup is the
worst slack at ss_100C_1v60 with the func constraints, hold the worst at
ff_n40C_1v95 in either mode. Figures up to placement use ideal clocks,
later ones propagated clocks. The SRAMs have typical views only, so every
slack that ends at a macro pin is an estimate. Area is the standard-cell
area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - P1
     - global route probe, 32.6 um south channel
     - +0.08
     - 0
     - n/a
     - 753
     - n/a
     - 0.46
     - South channel height
   * - P2
     - trial tree, 95.2 um south channel
     - +0.070
     - 0
     - -0.185
     - 0
     - n/a
     - 0.46
     - South channel height
   * - R1
     - tree with post-tree repair
     - +0.984
     - 0
     - +0.100
     - n/a
     - n/a
     - 0.47
     - Repair after the clock tree
   * - R2
     - global route, stock capacity reserve
     - n/a
     - n/a
     - n/a
     - 17,776
     - n/a
     - 0.47
     - Global-route capacity reserve
   * - R3
     - global route, reduced reserve
     - -1.010
     - -7.36
     - +0.100
     - 601
     - n/a
     - 0.47
     - Global-route capacity reserve
   * - R4
     - GDS
     - +0.885
     - 0
     - +0.075
     - 0
     - 0
     - 0.472
     - First routed design
   * - R5
     - GDS
     - +1.000 (sign-off)
     - 0
     - +0.089 (sign-off)
     - 0
     - 0
     - 0.481
     - First routed design
   * - S1
     - whole sign-off of R5
     - +1.000 (sign-off)
     - 0
     - +0.089 (sign-off)
     - 0
     - 4 (npc.2)
     - 0.481
     - First whole sign-off run
   * - R6
     - GDS, padding beside and2_0 and conb_1, antenna repair after every route
     - +0.569
     - 0
     - +0.077
     - 0
     - 0
     - 0.477
     - First whole sign-off run
   * - R7
     - GDS, diode at a flagged SRAM data pin
     - +0.766 (sign-off)
     - 0
     - +0.091 (sign-off)
     - 0
     - 0
     - 0.477
     - SRAM pin antennas
   * - S2
     - whole sign-off of R7, SIGNOFF PASS
     - +0.766 (sign-off)
     - 0
     - +0.091 (sign-off)
     - 0
     - 0
     - 0.477
     - Second whole sign-off run
   * - C1
     - clock report on extracted wires of S2's layout, clk insertion 3.637 ns at ss, over 3.5 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.477
     - Insertion delay on extracted wires
   * - R8
     - clock padding to 0.15 ns below the latest tap, to GDS; clk insertion 3.411 ns extracted
     - 0.696
     - 0
     - 0.097
     - 0
     - 0
     - 0.474
     - Clock padding for extracted ribs
   * - S3
     - whole sign-off from a clean checkout of 01955f5, SIGNOFF PASS, record compared
     - 0.796
     - 0
     - 0.096
     - 0
     - 0
     - 0.474
     - Whole sign-off from a clean checkout
   * - V1
     - release run of the base revision on S3's layout, SIGNOFF PASS
     - 0.796
     - 0
     - 0.096
     - 0
     - 0
     - 0.474
     - Release run of the base revision
   * - E2
     - ECO stage on S3's layout, routed, equivalent; 156 cells added against 150
     - 0.689
     - 0
     - 0.097
     - 0
     - 0
     - n/a
     - First layout of the ECO stage
   * - E3
     - whole sign-off of the ECO revision on E2's layout, SIGNOFF FAIL (slew at the new cones)
     - 0.796
     - 0
     - 0.096
     - 0
     - 0
     - 0.475
     - First whole sign-off of the ECO revision
   * - E4
     - ECO stage with drives for the loads; 137 cells added, slew within the limit (partial sign-off)
     - 0.792
     - 0
     - 0.096
     - 0
     - 0
     - 0.475
     - ECO cones with drives for their loads
   * - E5
     - whole sign-off of the ECO revision on E4's layout, SIGNOFF PASS (30 passed), record renewed
     - 0.792
     - 0
     - 0.096
     - 0
     - 0
     - 0.475
     - Whole sign-off of the ECO revision on E4's layout
   * - S4
     - make signoff from a clean checkout, base revision: SIGNOFF PASS (29 passed)
     - 0.796
     - 0
     - 0.096
     - 0
     - 0
     - 0.474
     - make signoff of both revisions from a clean checkout
   * - E6
     - make signoff from a clean checkout, ECO revision: SIGNOFF PASS (30 passed), 137 cells added, 36 moved
     - 0.792
     - 0
     - 0.096
     - 0
     - 0
     - 0.476
     - make signoff of both revisions from a clean checkout
   * - V2
     - release run of the base revision on S4's layout: SIGNOFF PASS, nothing open
     - 0.796
     - 0
     - 0.096
     - 0
     - 0
     - 0.474
     - Release runs of both revisions
   * - V3
     - release run of the ECO revision on E6's layout: SIGNOFF PASS, nothing open
     - 0.792
     - 0
     - 0.096
     - 0
     - 0
     - 0.476
     - Release runs of both revisions
   * - T1
     - fast revision trial: ECO sources at 10 ns placed on the base outline
     - -0.247
     - -0.882
     - 0.015
     - n/a
     - n/a
     - 0.467
     - Fast revision trial at 10 ns
   * - L1
     - fast revision, first full layout: -2.442 ns after the ECO stage at blend_tdata, antenna misses at two bank inputs
     - -2.442
     - n/a
     - 0.088
     - 0
     - n/a
     - n/a
     - Fast revision layouts
   * - L12
     - fast revision with both patches, bands and buffered bank inputs: routed, clk insertion 3.769 ns over 3.5
     - 0.147
     - 0
     - 0.082
     - 0
     - 0
     - 0.530
     - Fast revision layouts
   * - L14
     - fast revision, trunk and ribs on the clock layers, no ord_rdata bands: clk insertion 3.454 ns
     - 0.430
     - 0
     - 0.074
     - 0
     - 0
     - 0.521
     - Fast revision layouts
   * - W1
     - first whole sign-off of the fast revision on L14, recorded: SIGNOFF FAIL, slew 0.559 ns at the axil_clk root (28 passed)
     - 0.564
     - 0
     - 0.078
     - 0
     - 0
     - 0.521
     - First whole sign-off of the fast revision
   * - L16
     - fast revision, pad buffer sized in the ECO stage: electrical, slack and antenna pass (partial sign-off)
     - 0.430
     - 0
     - 0.085
     - 0
     - 0
     - 0.521
     - First whole sign-off of the fast revision
   * - S5
     - make signoff from a clean checkout (release 1.1), base revision: SIGNOFF PASS (29 passed)
     - 0.796
     - 0
     - 0.096
     - 0
     - 0
     - 0.474
     - Release 1.1 from a clean checkout
   * - E7
     - make signoff from a clean checkout (release 1.1), ECO revision: SIGNOFF PASS (30 passed), 137 cells added, 36 moved
     - 0.792
     - 0
     - 0.096
     - 0
     - 0
     - 0.476
     - Release 1.1 from a clean checkout
   * - W2
     - make signoff from a clean checkout (release 1.1), fast revision: SIGNOFF PASS (29 passed)
     - 0.564
     - 0
     - 0.089
     - 0
     - 0
     - 0.521
     - Release 1.1 from a clean checkout
   * - V4
     - release run of the fast revision on W2's layout: SIGNOFF PASS, nothing open
     - 0.564
     - 0
     - 0.089
     - 0
     - 0
     - 0.521
     - Release 1.1 from a clean checkout
   * - A1
     - spare revision, base flow: route repair strung buffers on blend outputs
     - -2.929
     - n/a
     - 0.092
     - 0
     - n/a
     - n/a
     - The spare revision's layouts
   * - A2
     - spare revision with the fast bands: detours at the west gap
     - -1.391
     - n/a
     - 0.082
     - 0
     - n/a
     - n/a
     - The spare revision's layouts
   * - A3
     - fast stages up to placement, islands after global placement: spacing missed
     - +0.222
     - 0
     - 0.128
     - 0
     - 0
     - n/a
     - The spare revision's layouts
   * - A4
     - islands on the legal placement: clk insertion 3.556 ns, chains unbalanced
     - +0.672
     - 0
     - 0.081
     - 0
     - 0
     - n/a
     - The spare revision's layouts
   * - A5
     - trunk without the wide rule, balanced chains: clk insertion 3.383 ns
     - +0.120
     - 0
     - 0.128
     - 0
     - 0
     - 0.502
     - The spare revision's layouts
   * - A6
     - six islands by the median registers: every own check passes
     - +1.076
     - 0
     - 0.093
     - 0
     - 0
     - 0.500
     - The spare revision's layouts
   * - MC1
     - metal change at the median data inputs, islands far away
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - The metal change
   * - MC2
     - metal change through the scan muxes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - The metal change
   * - MC3
     - metal change at the data inputs with islands by the median: electrical, frozen, equiv pass
     - +1.07
     - 0
     - 0.09
     - n/a
     - 0
     - 0.500
     - The metal change
   * - S6
     - make signoff from a clean checkout (release 1.2), base revision: SIGNOFF PASS (28 passed)
     - 0.796
     - 0
     - 0.096
     - 0
     - 0
     - 0.460
     - Release 1.2 from a clean checkout
   * - E8
     - make signoff from a clean checkout (release 1.2), ECO revision: SIGNOFF PASS (29 passed)
     - 0.792
     - 0
     - 0.096
     - 0
     - 0
     - 0.459
     - Release 1.2 from a clean checkout
   * - W3
     - make signoff from a clean checkout (release 1.2), fast revision: SIGNOFF PASS (28 passed)
     - 0.564
     - 0
     - 0.089
     - 0
     - 0
     - 0.521
     - Release 1.2 from a clean checkout
   * - A7
     - make signoff from a clean checkout (release 1.2), spare revision: SIGNOFF PASS (28 passed)
     - 1.076
     - 0
     - 0.093
     - 0
     - 0
     - 0.483
     - Release 1.2 from a clean checkout
   * - MC4
     - metal revision on A7: every check passed but the cell goals, which counted two renamed flops
     - 1.075
     - 0
     - 0.093
     - 0
     - 0
     - 0.483
     - Release 1.2 from a clean checkout
   * - V5
     - release run of the spare revision on A7: SIGNOFF PASS, nothing open
     - 1.076
     - 0
     - 0.093
     - 0
     - 0
     - 0.483
     - Release 1.2 from a clean checkout
   * - V6
     - release run of the metal revision on MC4's layout: 29 passed, failed on the record item alone
     - 1.075
     - 0
     - 0.093
     - 0
     - 0
     - 0.483
     - Release 1.2 from a clean checkout
   * - S7
     - make signoff RECORD=1 from a clean checkout (release 1.2), base revision: SIGNOFF PASS (28 passed), recorded
     - 0.796
     - 0
     - 0.096
     - 0
     - 0
     - 0.457
     - Release 1.2 with its records
   * - E9
     - same build, ECO revision: SIGNOFF PASS (29 passed), recorded
     - 0.792
     - 0
     - 0.096
     - 0
     - 0
     - 0.459
     - Release 1.2 with its records
   * - W4
     - same build, fast revision: SIGNOFF PASS (28 passed), recorded
     - 0.564
     - 0
     - 0.089
     - 0
     - 0
     - 0.504
     - Release 1.2 with its records
   * - A8
     - same build, spare revision: SIGNOFF PASS (28 passed), recorded
     - 1.076
     - 0
     - 0.093
     - 0
     - 0
     - 0.483
     - Release 1.2 with its records
   * - MC5
     - same build, metal revision: SIGNOFF PASS (29 passed), recorded
     - 1.075
     - 0
     - 0.093
     - 0
     - 0
     - 0.483
     - Release 1.2 with its records
   * - V7
     - release run of the spare revision on A8: SIGNOFF PASS (29 passed), nothing open
     - 1.076
     - 0
     - 0.093
     - 0
     - 0
     - 0.483
     - Release 1.2 with its records
   * - V8
     - release run of the metal revision on MC5: SIGNOFF PASS (30 passed), nothing open
     - 1.075
     - 0
     - 0.093
     - 0
     - 0
     - 0.483
     - Release 1.2 with its records
   * - LP1
     - low-power revision, gates on the taps' outputs: 54.99 mW, clk insertion 3.569 ns, skew 0.880 ns
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - LS1 to LP11: the low-power revision's synthesis and layouts
   * - LP2
     - gate taps beside the plain taps: 55.86 mW, clk 3.225 / 0.497 ns
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - LS1 to LP11: the low-power revision's synthesis and layouts
   * - LP3
     - clkbuf_8 roots and 120 um clusters: 57.01 mW, 363 pads
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - LS1 to LP11: the low-power revision's synthesis and layouts
   * - LP4
     - clkbuf_16 roots, clkbuf_4 taps: 55.10 mW, clock balance 0.611 ns
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - LS1 to LP11: the low-power revision's synthesis and layouts
   * - LP5
     - AXI4-Lite root padded to the core mean: stopped in the ECO stage (ODB-0370 on a kept gate copy)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - LS1 to LP11: the low-power revision's synthesis and layouts
   * - LP6
     - gate copies released after the tree: sign-off fails clock slew at tt, two long-wire slews, two port buffers
     - 0.990
     - 0
     - 0.040
     - 0
     - 0
     - n/a
     - LS1 to LP11: the low-power revision's synthesis and layouts
   * - LP7
     - copies of 8 within 80 um, port buffers, 700 um wires: SPEF names with brackets, clock slew at tt
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - LS1 to LP11: the low-power revision's synthesis and layouts
   * - LP8
     - leaves aimed at 0.2 ns at ss, long nets wide: electrical (ribs), 56.46 mW
     - 1.142
     - 0
     - 0.033
     - 0
     - 0
     - n/a
     - LS1 to LP11: the low-power revision's synthesis and layouts
   * - LP9
     - clkbuf_4 gate taps of 12 copies, clock nets kept narrow: bank pin over the antenna rule in finish
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - LS1 to LP11: the low-power revision's synthesis and layouts
   * - LP10
     - bank nets kept narrow: the same antenna pin
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - LS1 to LP11: the low-power revision's synthesis and layouts
   * - LP11
     - bank inputs split again after the tree's repair: sign-off passes all but three slew pins and the goal (56.06 mW)
     - 0.030
     - 0
     - 0.131
     - 0
     - 0
     - 0.476
     - LS1 to LP11: the low-power revision's synthesis and layouts
   * - S8
     - make signoff RECORD=1 in a clean clone of 57205e6 (release 1.3), base revision: SIGNOFF PASS (28 passed), DEF equal to S7
     - 0.796
     - 0
     - 0.096
     - 0
     - 0
     - 0.457
     - LS1 to LP11: the low-power revision's synthesis and layouts
   * - E10
     - same build, ECO revision: SIGNOFF PASS (29 passed), DEF equal to E9
     - 0.792
     - 0
     - 0.096
     - 0
     - 0
     - 0.459
     - LS1 to LP11: the low-power revision's synthesis and layouts
   * - W5
     - same build, fast revision: SIGNOFF PASS (28 passed), DEF equal to W4
     - 0.564
     - 0
     - 0.089
     - 0
     - 0
     - 0.521
     - LS1 to LP11: the low-power revision's synthesis and layouts
   * - A9
     - same build, spare revision: SIGNOFF PASS (28 passed), DEF equal to A8
     - 1.076
     - 0
     - 0.093
     - 0
     - 0
     - 0.483
     - LS1 to LP11: the low-power revision's synthesis and layouts
   * - MC6
     - same build, metal revision: SIGNOFF PASS (29 passed), DEF equal to MC5
     - 1.075
     - 0
     - 0.093
     - 0
     - 0
     - 0.483
     - LS1 to LP11: the low-power revision's synthesis and layouts
   * - LP12
     - same build, low-power revision: SIGNOFF OPEN (26 passed; electrical and goals open), DEF equal to LP11, recorded
     - 0.030
     - 0
     - 0.131
     - 0
     - 0
     - 0.476
     - LS1 to LP11: the low-power revision's synthesis and layouts
   * - V9
     - release run of the low-power revision on LP12 after the record: SIGNOFF FAIL (27 passed; electrical and goals fail, since a release run admits no open item)
     - 0.030
     - 0
     - 0.131
     - 0
     - 0
     - 0.476
     - LS1 to LP11: the low-power revision's synthesis and layouts
   * - LP13
     - low-power ECO stage: long nets on met3 and met4, slew repair stacks buffers, stopped
     - -3.35
     - n/a
     - 0.088
     - 0
     - 0
     - n/a
     - LP13 to LP17: closing the low-power revision
   * - LP14
     - low-power ECO stage: nets across banks free, 36 pins over 0.4 ns, stopped
     - -4.39
     - n/a
     - 0.093
     - 0
     - 0
     - n/a
     - LP13 to LP17: closing the low-power revision
   * - LP15
     - low-power ECO stage: row ends as gaps, 2 pins over 0.4 ns, stopped
     - -3.19
     - n/a
     - 0.093
     - 0
     - 0
     - n/a
     - LP13 to LP17: closing the low-power revision
   * - LP16
     - low-power layout, long wires to the ECO stage's repeaters: sign-off electrical and slack pass, goal open (56.80 mW), own clock report 3.516 ns
     - 0.730
     - 0
     - 0.087
     - 0
     - 0
     - 0.482
     - LP13 to LP17: closing the low-power revision
   * - LP17
     - LP16 with gate taps sized up: own clock report 3.508 ns, not kept
     - 0.67
     - n/a
     - 0.094
     - 0
     - 0
     - n/a
     - LP13 to LP17: closing the low-power revision
   * - S9
     - release 1.3.1 build of 8100ae8, base revision: SIGNOFF PASS (28 passed), DEF equal to S8
     - 0.796
     - 0
     - 0.096
     - 0
     - 0
     - 0.457
     - Release 1.3.1
   * - E11
     - same build, ECO revision: SIGNOFF PASS (29 passed), DEF equal to E10
     - 0.792
     - 0
     - 0.096
     - 0
     - 0
     - 0.459
     - Release 1.3.1
   * - W6
     - same build, fast revision: SIGNOFF PASS (28 passed), DEF equal to W5
     - 0.564
     - 0
     - 0.089
     - 0
     - 0
     - 0.521
     - Release 1.3.1
   * - A10
     - same build, spare revision: SIGNOFF PASS (28 passed), DEF equal to A9
     - 1.076
     - 0
     - 0.093
     - 0
     - 0
     - 0.483
     - Release 1.3.1
   * - MC7
     - same build, metal revision: SIGNOFF PASS (29 passed), DEF equal to MC6
     - 1.075
     - 0
     - 0.093
     - 0
     - 0
     - 0.483
     - Release 1.3.1
   * - LP18
     - same build, low-power revision: SIGNOFF OPEN (27 passed; goals open, 56.80 mW), DEF equal to LP16, recorded; own clock report 3.516 ns, 3.578 ns on sign-off's SPEF
     - 0.730
     - 0
     - 0.087
     - 0
     - 0
     - 0.482
     - Release 1.3.1
   * - V10
     - release run of the low-power revision on LP18 after the record: SIGNOFF FAIL (28 passed; goals fail)
     - 0.730
     - 0
     - 0.087
     - 0
     - 0
     - 0.482
     - Release 1.3.1
   * - LP19
     - low-power ECO stage: shared ribs of 2.5 trunk steps, rib inputs up to 0.50 ns, 14 pins over 0.43 ns, stopped
     - -1.48
     - n/a
     - 0.106
     - 0
     - 0
     - n/a
     - LP19 to LP27: shared ribs
   * - LP20
     - low-power layout, second output inverter on shared stages: sign-off probe passes electrical, slack and clocks, 53.40 mW; own clock balance 0.679 ns
     - +1.208 s
     - 0
     - 0.102 s
     - 0
     - 0
     - n/a
     - LP19 to LP27: shared ribs
   * - LP21
     - LP20 with the AXI4-Lite pads at the tree's root: own clock skew 0.602 ns behind a buffer on a gate tap net
     - +1.450
     - 0
     - 0.108
     - 0
     - 0
     - n/a
     - LP19 to LP27: shared ribs
   * - LP22
     - gate tap nets kept from repair, slow gate taps sized up by the ECO stage: own clock skew 0.618 ns
     - +1.372
     - 0
     - 0.102
     - 0
     - 0
     - n/a
     - LP19 to LP27: shared ribs
   * - LP23
     - gate taps on clkbuf_8 from the tree stage: ECO stage stops, 5 pins over 0.43 ns on a net round the centre gap
     - -0.452
     - n/a
     - 0.108
     - 0
     - 0
     - n/a
     - LP19 to LP27: shared ribs
   * - LP24
     - slow nets across gaps repeated in every final round: own clock report passes (3.285 ns), sign-off probe 53.51 mW and electrical fails on one tie net (0.741 ns)
     - +1.090 s
     - 0
     - 0.099 s
     - 0
     - 0
     - 0.472
     - LP19 to LP27: shared ribs
   * - LP25
     - tie cells beside their loads: own clock report passes (3.276 / 0.479 ns)
     - +1.392
     - 0
     - 0.107
     - 0
     - 0
     - n/a
     - LP19 to LP27: shared ribs
   * - LP26
     - release build's sign-off run on LP25's layout: electrical passes, clocks fail at tt (152.3 ps on one gate copy's pins), stopped
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - LP19 to LP27: shared ribs
   * - LP27
     - gate copies over 0.24 ns at ss split in the ECO stage: own clock report passes, worst gate copy 0.131 ns at tt
     - +1.391
     - 0
     - 0.107
     - 0
     - 0
     - n/a
     - LP19 to LP27: shared ribs
   * - S10
     - release 1.3.1 build with shared ribs (clean clone of ac08867), base revision: SIGNOFF PASS (28 passed), DEF equal to S9
     - 0.796
     - 0
     - 0.096
     - 0
     - 0
     - 0.457
     - Release 1.3.1 with shared ribs
   * - E12
     - same build, ECO revision: SIGNOFF PASS (29 passed), DEF equal to E11
     - 0.792
     - 0
     - 0.096
     - 0
     - 0
     - 0.459
     - Release 1.3.1 with shared ribs
   * - W7
     - same build, fast revision: SIGNOFF PASS (28 passed), DEF equal to W6
     - 0.564
     - 0
     - 0.089
     - 0
     - 0
     - 0.521
     - Release 1.3.1 with shared ribs
   * - A11
     - same build, spare revision: SIGNOFF PASS (28 passed), DEF equal to A10
     - 1.076
     - 0
     - 0.093
     - 0
     - 0
     - 0.483
     - Release 1.3.1 with shared ribs
   * - MC8
     - same build, metal revision: SIGNOFF PASS (29 passed), DEF equal to MC7
     - 1.075
     - 0
     - 0.093
     - 0
     - 0
     - 0.483
     - Release 1.3.1 with shared ribs
   * - LP28
     - same build at 15766d9, low-power revision with shared ribs: 27 passed, goal met (53.69 mW), failed on the stale pending row alone, recorded; DEF equal to LP27; own clock report 3.276 ns, 3.329 ns on sign-off's SPEF
     - 1.519
     - 0
     - 0.100
     - 0
     - 0
     - 0.476
     - Release 1.3.1 with shared ribs
   * - V11
     - release run of the low-power revision on LP28 after the record and the pending row's removal: SIGNOFF PASS (29 passed, nothing open)
     - 1.519
     - 0
     - 0.100
     - 0
     - 0
     - 0.476
     - Release 1.3.1 with shared ribs
   * - S11
     - first base build of the repaired RTL (fc03ee4): slew repair on routed wires took setup from +0.286 to -1.492 ns, ECO stage stopped on 7 gap repeaters over 0.4 ns
     - -1.492
     - -37.581
     - 0.083
     - 0
     - n/a
     - 0.45
     - Release 1.4: the AXI4-Lite reset repair
   * - S12
     - trial on S11's route: buf_16 for the repeater that drives each gap wire, repeaters at 0.33 ns, setup unchanged
     - -1.505
     - n/a
     - 0.074
     - 0
     - n/a
     - n/a
     - Release 1.4: the AXI4-Lite reset repair
   * - S13
     - trial on S11's tree: setup repair after each slew repair on routed wires
     - -0.320
     - -1.868
     - 0.083
     - 0
     - n/a
     - n/a
     - Release 1.4: the AXI4-Lite reset repair
   * - S14
     - the 91 registers that blend_tready steers held beside the blend pins: global route overflow east of bank 0
     - n/a
     - n/a
     - n/a
     - 118
     - n/a
     - n/a
     - Release 1.4: the AXI4-Lite reset repair
   * - S15
     - the 27 control registers alone held there (531e082): own clock report failed, clk skew 0.617 ns
     - +0.353
     - 0
     - 0.073
     - 0
     - n/a
     - 0.45
     - Release 1.4: the AXI4-Lite reset repair
   * - S16
     - trial: tree pads rounded to the nearest, 40 slow gap nets after routing, ECO stage stopped
     - -0.877
     - n/a
     - 0.096
     - 0
     - n/a
     - n/a
     - Release 1.4: the AXI4-Lite reset repair
   * - S17
     - pads for early taps in the ECO stage (01c7ab7): skew 0.556 ns; sign-off stopped after its electrical item failed (0.686 ns behind 1,575 um of wire)
     - +0.353
     - 0
     - 0.073
     - 0
     - n/a
     - 0.46
     - Release 1.4: the AXI4-Lite reset repair
   * - S18
     - long wires across gaps repeated (7f6611c): SIGNOFF FAIL, 27 passed, drc (4 npc.2 markers at and2_0 right edges)
     - +0.640
     - 0
     - 0.079
     - 0
     - 4
     - 0.46
     - Release 1.4: the AXI4-Lite reset repair
   * - S19
     - and2_0 cells moved with right padding alone (58372e5): finish stage stopped on its placement check (30 cells)
     - +0.352
     - 0
     - 0.073
     - 0
     - n/a
     - n/a
     - Release 1.4: the AXI4-Lite reset repair
   * - S20
     - release 1.4 base layout (708d378): SIGNOFF PASS (28 passed), recorded; own checks pass, clk 3.483 / 0.557 ns
     - +0.640
     - 0
     - 0.079
     - 0
     - 0
     - 0.46
     - Release 1.4: the AXI4-Lite reset repair
   * - A12
     - spare placement in CI at fc03ee4, 57 islands: floorplan check failed, a register 152.3 um from the nearest island
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.4: the AXI4-Lite reset repair
   * - A13
     - 63 islands, further islands within the spacing less 5 um (01c7ab7): detailed route left 539 violations at the centre gap's south mouth, antennas left, route stage stopped
     - +0.355
     - 0
     - 0.104
     - 0
     - 583
     - n/a
     - Release 1.4: the AXI4-Lite reset repair
   * - A14
     - 58 islands, further islands within the spacing (7c6c31e): 107 violations after the first detailed route, 1,319 to 1,448 after slew repair, route stage stopped
     - +0.499
     - 0
     - 0.082
     - 0
     - 1,399
     - n/a
     - Release 1.4: the AXI4-Lite reset repair
   * - A15
     - trial on A14's tree: 40% less global-route capacity at the gap's south mouth; first detailed route clean, then 280 repair buffers overflowed the gap, stopped
     - +0.767
     - 0
     - 0.073
     - n/a
     - n/a
     - n/a
     - Release 1.4: the AXI4-Lite reset repair
   * - LP29
     - release 1.4 low-power layout (7c6c31e, signed off at 3cbeb0d): SIGNOFF PASS (28 passed), recorded; 55.45 mW, clk 3.274 / 0.489 ns, 3.364 / 0.564 ns on sign-off's SPEF
     - +1.315
     - 0
     - 0.104
     - 0
     - 0
     - 0.48
     - Release 1.4: the AXI4-Lite reset repair
   * - E13
     - burst ECO on S18 (7f6611c): own checks pass; sign-off stopped after its electrical item failed (5 pins, 0.541 ns)
     - +0.352
     - 0
     - 0.072
     - 0
     - n/a
     - 0.46
     - Release 1.4: the AXI4-Lite reset repair
   * - E14
     - burst ECO on S20 with slew rounds until none grows (3cbeb0d): stage left 3 pins at 0.54 ns on a base register's net, sign-off stopped
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - Release 1.4: the AXI4-Lite reset repair
   * - E15
     - base cells buffered too (93ba1e5): SIGNOFF FAIL on electrical, 4 pins at 0.518 ns; run stopped
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - Release 1.4: the AXI4-Lite reset repair
   * - W8
     - fast layout at 58372e5: finish stage stopped on the padding check (129 cells)
     - +0.138
     - 0
     - 0.075
     - 0
     - n/a
     - n/a
     - Release 1.4: the AXI4-Lite reset repair
   * - W9
     - release 1.4 fast layout (708d378): own clock report failed (clk 3.599 ns, trees 0.616 ns apart); sign-off by hand, SIGNOFF FAIL, 27 passed, electrical (0.556 ns at a rib stage), recorded
     - +0.323
     - 0
     - 0.047
     - 0
     - 0
     - 0.53
     - Release 1.4: the AXI4-Lite reset repair
   * - E16
     - release 1.4 ECO layout (d8a4cda): SIGNOFF PASS (29 passed, frozen check among them), recorded; 133 cells added, 30 moved
     - +0.638
     - 0
     - 0.079
     - 0
     - 0
     - 0.46
     - Release 1.4: the AXI4-Lite reset repair
   * - A16
     - spare layout with the spare route options (fb8da9c): routes clean; own checks fail, clk insertion 3.628 ns and utilization 50.5%
     - +0.340
     - 0
     - 0.090
     - 0
     - n/a
     - 0.54
     - Release 1.4: the AXI4-Lite reset repair
   * - MC9
     - metal change on A16 (fb8da9c): benches and reset check pass; own clock report and slew target fail (0.555 ns); sign-off by hand, SIGNOFF FAIL on frozen (exception names of release 1.2's spares) and electrical
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 0.54
     - Release 1.4: the AXI4-Lite reset repair
   * - W10
     - ECO stage trials on W9's routed database (scratch folder): rib moves, late taps, express line; see the record
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - Release 1.4.1: the fast, spare and metal layouts of the repaired RTL
   * - A17
     - spare route with the mouth reserve set after the repair (3778510): first detailed route clean, 50.5% and clk 3.604 ns before the ECO stage
     - +0.516
     - 0
     - 0.092
     - 0
     - n/a
     - 0.53
     - Release 1.4.1: the fast, spare and metal layouts of the repaired RTL
   * - W11
     - release 1.4.1 fast layout (de777b1): SIGNOFF PASS (28 passed), recorded; clk 3.379 ns flow, 3.449 ns on sign-off's SPEF
     - +0.306
     - 0
     - 0.040
     - 0
     - 0
     - 0.51
     - Release 1.4.1: the fast, spare and metal layouts of the repaired RTL
   * - A18
     - spare ECO stage at d6193a9: own checks pass (49.4%, clk 3.476 ns); SIGNOFF FAIL on electrical, 56 pins
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 0.53
     - Release 1.4.1: the fast, spare and metal layouts of the repaired RTL
   * - MC10
     - metal change on A18 (de777b1): route stopped, no access point for a spare's output (DRT-0073)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.4.1: the fast, spare and metal layouts of the repaired RTL
   * - A19
     - recovery off ports, macro pins and long wires, 10% capacitance margin: --only parasitics,electrical, 530 pins (scan enables)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 0.53
     - Release 1.4.1: the fast, spare and metal layouts of the repaired RTL
   * - A20
     - spare ECO stage at cf5fd9a: SIGNOFF PASS (28 passed), recorded; clk 3.461 ns flow, 3.562 ns on sign-off's SPEF (own check fails)
     - +0.411
     - 0
     - 0.042
     - 0
     - 0
     - 0.51
     - Release 1.4.1: the fast, spare and metal layouts of the repaired RTL
   * - MC11
     - metal change on A20 (f373512): 35 held nets released, routes clean, comparison passes; worst changed pin 0.531 ns; proof copy stopped on an antenna diode
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - Release 1.4.1: the fast, spare and metal layouts of the repaired RTL
   * - A21
     - late taps to 3.38 ns in three rounds (6ab338a): clk 3.433 ns flow; sign-off run stopped
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - Release 1.4.1: the fast, spare and metal layouts of the repaired RTL
   * - A22
     - release 1.4.1 spare layout (78a38f2): SIGNOFF PASS (28 passed), recorded; every own check passes; clk 3.375 ns flow, 3.472 ns on sign-off's SPEF; 49.7%
     - +0.330
     - 0
     - 0.146
     - 0
     - 0
     - 0.51
     - Release 1.4.1: the fast, spare and metal layouts of the repaired RTL
   * - MC12
     - release 1.4.1 metal change on A22 (78a38f2): benches, proof and own clock report pass; SIGNOFF FAIL, 28 passed, electrical (2 pins on one 623 um hop, 0.621 ns)
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 0.51
     - Release 1.4.1: the fast, spare and metal layouts of the repaired RTL
   * - MC13
     - release 1.4.1 metal change on A22 (e9c54b7), chains through the island half way: SIGNOFF PASS (29 passed), recorded; own slew target fails (0.530 ns on a released net)
     - +0.330
     - 0
     - 0.147
     - 0
     - 0
     - 0.51
     - Release 1.4.1: the fast, spare and metal layouts of the repaired RTL
