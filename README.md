# Bayadere-MCP

Bayadere-MCP is the speckle-tracking persistence engine of a handheld cardiac
ultrasound processor. It measures the tissue motion between each envelope
frame (128 lines by up to 512 samples) and the previous blended frame with a
SAD search over 153 candidates per 8x8 tile, refines it to quarter samples,
takes a 3x3 vector median, warps the previous frame along it and blends the
two with a weight chosen by the match quality. The block is flat in sky130hd
with ten sky130 SRAMs and runs at 83.33 MHz at ss_100C_1v60.

![Routed layout](doc/images/layout.png)

## Status

The base revision is signed off: the whole sign-off run S3, made by `make
signoff` from a clean checkout of commit 01955f5, ended in SIGNOFF PASS (29
checks passed, its figures within 2% of the record), and the project's own
checks on the same layout passed. The design is flat, so there is one
sign-off level (`bayadere`), and flat timing across a hierarchy does not
apply. The RTL is frozen (see *RTL freeze* in the specification). The base
revision's release run V1 also ended in SIGNOFF PASS. The ECO for 8-beat
prior bursts is specified and reviewed, its RTL and bench changes stand in
`eco/`, and its first layout (run E2) is proved equal to the patched RTL.
Its first whole sign-off (run E3) ended in SIGNOFF FAIL: 28 checks passed,
but the new cones broke the 0.5 ns slew limit and the ECO added 156 cells.
With drives sized for their loads (run E4) it adds 137 cells and passes
frozen, equiv, slack and electrical in a partial run, but no whole sign-off
of that layout has been made. Its hand-off views and release run are not
done, so release 1.0 is not made. The SRAMs have typical views only, so every slack that
ends at a macro pin, the power and the IR drop are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, ss_100C_1v60, 5% OCV | >= 0 ns | +0.796 ns | S3 |
| Hold, func, ff_n40C_1v95 / ss_100C_1v60 | >= 0 ns | +0.096 / +0.357 ns | S3 |
| Setup and hold, shift, 40 ns | >= 0 ns | +15.321 / +0.097 ns | S3 |
| Insertion delay, macro clock pins included, extracted, ss | <= 3.5 ns | clk 3.411 ns, axil_clk 3.078 ns | S3, own clock report |
| Skew, macro clock pins included, extracted, ss | <= 0.6 ns | clk 0.452 ns, axil_clk 0.025 ns | S3, own clock report |
| Static IR drop per rail | <= 2% | 0.42% (7.6 mV), estimate | S3 |
| Power, workload at 83.33 MHz | | 143.9 mW, estimate | S3 |
| Frame time, 512 rows, sustained | <= 310,000 cycles | 303,628 cycles | S3, `test=workload` |
| Cells | about 37,000 | 26,360 synthesized, 40,916 placed without fill and taps | S3 |
| Utilization of the free area | 45% | 44.6% | S3, own floorplan check |
| Outline, frozen at RTL freeze | die <= 3,482,000 um2 | 2,207.08 x 1,577.60 um, 3,481,889 um2 | S3 |
| Router and DRC violations, LVS, antennas | 0, match, 0 | 0, match, 0 | S3 |
| Coverage, lines and branches | >= 90% | 100% / 99.6% | S3 |
| Mutants, all and control | >= 85% / 70% | 96.7% / 100% | S3 |
| Scan chains shifted | 8 | 8 of 8 (245 and 7 x 940 or 941 flops) | S3, own scan shift |
| Timing models against flat timing | <= 25 ps or 2% | 5.2 ps largest | S3, own hand-off check |

## Open items and known weaknesses

* The ECO for 8-beat prior bursts has its specification, review, RTL patch,
  directed bench test (it fails on the base revision and passes on the ECO
  revision), layout stage and sign-off configuration. The current layout
  (run E4) adds 137 cells and moves 36, and passed only a partial sign-off.
  Its whole sign-off, its clock and floorplan checks on the ECO layout, its
  hand-off views, `make signoff` of both revisions and the release runs are
  not done yet.
* `make signoff` builds and signs off the base revision only.
* One mutant survives: the lost reset of the sequencer's restart flag. The
  flag clears itself in the first cycle of any legal reset, so no test within
  the interface's reset rules can show it.
* The strip slot checker (design review O1 and O2) reaches inside the design,
  which the sign-off bench may not, so it runs in its own build (`make
  slot-check`, in CI and in `make signoff`) and not in the sign-off command's
  bench, gate simulation or mutants.
* The clock insertion margin is 0.09 ns on the flow's own extraction, which
  reads clock wires up to 11% higher than sign-off's. Part of the trunk's
  ribs still run on met1 and met2 (run R8).
* The capture registers of prior banks 0 and 1 and of the current banks lie
  770 to 1,200 um from their read pins, so those SRAM reads keep 2.2 to
  3.1 ns of the 3.81 ns that the specification derives (run S3, estimates).
* The timing models do not cover the shift mode, and the reset release paths
  that end at the synchronizers' test-mode bypass have no timing check in
  them.
* `make bench` runs the twelve runs in the simulator but judges only its
  exit status, which stays 0 after a run that prints BENCH FAIL. The ECO
  bench targets, `make slot-check` and the sign-off bench read each run's
  verdict line.
* The IR drop is fed at both ends of every met5 strap, with ideal supplies.

## Documents

The documents are in `doc/`, the run records in `runs/`.

* *Bayadere-MCP specification*: function, schedule, memories, clocks and
  resets, unit interfaces, floorplan and clocking, cell count, RTL freeze.
* *Bayadere-MCP interface*: ports, registers and every access rule.
* *Bayadere-MCP integration notes*: what chip integration needs to know.
* *Design review*: review findings, their fixes and the tests that cover them.
* *Runs*: the run table and a record of each run that decided something. The
  main figures of the last whole sign-off run are kept in `runs/signoff.csv`.

## Building and testing

The test command is

    make ci

It runs the model tests, the sign-off checks that need only the sources
(lock, design, bench, coverage, mutants), the four-state reset check, the
layout flow through placement, the floorplan and scan target check, the scan
shift simulation through all eight chains, the equivalence proof of the
placed netlist and the early sign-off of the placed design, the bench with
the strip slot checker, and the ECO revision's bench runs with its burst test
failing on the base RTL. `.ci/run` calls it from a clean clone.

`make finish` builds the whole layout to GDS, `make signoff` runs the own
checks (reset, slot checker, floorplan, clock insertion on extracted wires,
scan shift, hand-off views and their comparison with flat timing) and the
full sign-off on it, and `make handoff` writes the views for chip
integration. The ECO revision's sources are made by `make eco-sources`, its
bench runs by `make eco-bench` and `make eco-bench-base`, its layout by `make
eco-layout` on the base's routed database, and its equivalence proof by
`make eco-equivalence`. Each stage saves a database under `build/` and reruns only
when the content of its inputs changes.

The project needs the PDK in `$PDK_ROOT` (sky130A with sky130_fd_sc_hd and
sky130_sram_macros), OpenROAD and KLayout for pictures and the GDS merge,
Python 3 with NumPy and pytest, and the machine's `signoff` command, which
is the project's sign-off. Synthesis, layout, simulation and equivalence run
in the team's tools, which `tools/` names together with their versions and
the step each one runs (`tools/README.rst`).
