E4: ECO cones with drives for their loads
=========================================

E3 left two misses at the ECO's new logic: 106 pins over the 0.5 ns slew
limit (0.931 ns at worst) and 156 cells added against 150, 45 of them repair
buffers. Both came from cones mapped for area with small drives and repaired
on placement estimates. The stage now gives drive 4 to new flip-flops whose
outputs run far, grows drivers before it buffers, and checks slew again
after detailed routing against a 0.4 ns target, since sign-off read up to
0.51 ns where the flow's extraction read under 0.5 ns.

``make eco-layout`` on S3's layout::

    repair: 24 buffers
    cells added: 139 (17 flops), removed: 32, resized: 57, moved: 36
    setup   0.686 ns  hold   0.097 ns  shift setup  15.297 ns  shift hold   0.106 ns

==========================  ==========  ==========
Figure                      E3          E4
==========================  ==========  ==========
Cells added (sign-off)      156         137
Cells moved                 0           36
Worst slew, ss (ns)         0.931       under 0.5
Setup / hold, sign-off (ns) 0.796/0.096 0.792/0.096
==========================  ==========  ==========

``make eco-equivalence`` proved the routed netlist equal to the patched RTL
(exit 0), and the scan shift simulation passed all eight chains with the
new lengths. ``signoff run signoff/bayadere_eco.toml --only
frozen,equiv,slack,electrical`` passed frozen, equiv and slack, and every
slew item of electrical; the only failures were the pending rows of E3,
under which nothing failed any more, so they were removed. ``--only
frozen,goals`` passed cells_added (137) and cells_moved (36).

Not run: a whole sign-off of this layout, which alone can renew the ECO
revision's record and verdict; the ECO revision's hand-off views and its
release run. The router's antenna cells varied from 2 to 5 between runs on
the same inputs, so the added count can move by a few cells.
