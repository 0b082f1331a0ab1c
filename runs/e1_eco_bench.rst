E1: the burst test on both revisions
====================================

The ECO revision's bench patch adds a directed test of 8-beat prior bursts
to ``test=frames``. Its DMA model sends bursts of eight beats with up to two
idle cycles between them, fast enough that the strip is full at every
tile-row boundary, over frames of N = 16, 64 and 128 and one N = 64 frame
for review item E1. It checks at the ports that TREADY never falls inside a
burst, never admits a beat beyond the occupancy bound of its half row, and
rises in the cycle that each release gives. The schedule is computed from
the accept cycles of the rows that start the first slot, since no slot waits
with fast streams except for the three-cycle drain after each warp.

``make eco-bench eco-bench-base`` made the ECO revision's sources with both
patches, ran every bench run on the ECO revision and then the patched bench
on the base RTL (28 s)::

    INFO [cycle 369681] burst room: 40 of 40 releases taken in their cycle
    pass  +test=frames
    ...
    BENCH FAIL [cycle 173396] burst room: prior_tready did not rise in cycle 173396 for beat 0 of row 44, released by the warp of (1, 8)

=============  ==================  =======================================
Revision       ``test=frames``     Other eleven runs
=============  ==================  =======================================
ECO            pass, 40 releases   pass
Base           fail, 41 errors     pass
=============  ==================  =======================================

Each check was seen to fail once: the half selected by beat bit 2 (a fall
inside a burst), the left room one tile row too large (stopped first by the
strip's own assertion), a left release one cycle early, and the base RTL
(no rise). The sign-off bench of the ECO revision, run with a temporary
configuration, passed all twelve runs in 14.0 s.

Not covered: a core reset inside a burst in the directed test (the other
runs reset in mid-frame), and frames below N = 48, where no row 8i+36
exists and only the first two rules are exercised.
