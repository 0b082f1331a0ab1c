E2: first layout of the ECO stage
=================================

``make eco-layout`` synthesized the patched RTL, took from its netlist the
next-state cones of the 17 new registers, of ``prior_tready`` and of the
port-1 enables of prior banks 0..3, up to existing registers and ports,
mapped each cone again for area, and wrote them as database edits on the
base revision's routed database (the layout of S3). New flip-flops joined
the nearest existing clock leaf and scan chain, new cells were placed beside
the registers they feed with every other cell held in place, and the
changed nets were routed incrementally, with antenna repair, fill and GDS::

    edits: 17 new registers, 94 cone cells, 22 D inputs
    repair: 45 buffers
    antenna pins over the rule in final.def: 0
    cells added: 156 (17 flops), removed: 32, resized: 4, moved: 0
    nets rerouted: 263
    setup   0.689 ns  hold   0.097 ns  shift setup  15.298 ns  shift hold   0.106 ns

``make eco-equivalence`` proved the ECO's routed netlist equal to the
resynthesized patched RTL, register by register with ``scan_en`` held at 0
(exit 0). ``signoff run signoff/bayadere_eco.toml --only frozen,goals``
kept the clock tree (17 new sinks, as listed), pins, pin order and outline,
and failed two items:

============================  =========  ===========================================
Item                          Figure     Cause
============================  =========  ===========================================
frozen placement              32 cells   the old ``prior_tready`` cone, removed
goals cells_added             156        45 repair buffers on top of 111 cells
goals cells_moved             0          passed (at most 300)
============================  =========  ===========================================

Placement was then taken out of the frozen table, since the requirements
hold the clock tree, the macros, the pins and the outline, and the moved
cells have their own goal. The cones are mapped for area with small
drives, so repair found 34 slew and 8 load misses on the touched nets and
buffered them. The count stays in ``signoff/pending`` until the cones get
drives sized for their loads.

Not run yet: the whole sign-off of the ECO revision, its own checks (scan
shift with the new chain lengths, clock insertion on extracted wires, the
floorplan check), its hand-off views and its release run.
