M1: directed tests for the fast revision's surviving mutants
============================================================

W1 and W2 left three survivors among the fast revision's 50 drawn mutants
(93.3% of the general draw, 95.0% of the control draw). We read each one to
see whether it can change a port at all, and answered the two that can with
a directed test. The tests are a bench patch, ``fast/tests/ports_tb.patch``,
on a copy of the fast sources' bench, so that the locked bench and the fast
sources stay as they are. ``make fast-extra-bench-sources`` builds the copy
in ``build/fast/tests`` and ``make fast-mutant-test`` runs both runs on the
fast RTL. Sign-off runs the copy as an extra bench, which counts for coverage
and mutants but not at a release.

======  =======  ==================================================  ===================
Number  Draw     Change                                              Answer
======  =======  ==================================================  ===================
7       all      bit 0 of ``fifo_count + 1`` inverted in the         ``test=current_ready``
                 current strip's ``ready_if_store``
108     control  ``rst_n`` stuck at 1 in the prior strip's           ``test=reset_glitch``
                 ``tready_if_valid``
29      all      the sequencer's ``restart`` flag never reset        none, see below
======  =======  ==================================================  ===================

Mutant 7
--------

When a beat is stored while the two-entry buffer holds one beat and pops
one, the buffer stays at one entry and TREADY must stay high. The mutant
takes ``fifo_count + 1`` as 3 instead of 2 there, so the buffer looks full
after the pop and TREADY falls for one cycle. The current stream then takes
two beats in three cycles instead of one a cycle. No output
data changes, because the strip fills long before the SAD array needs its
rows, and the locked bench does not judge the current stream's rate.

``test=current_ready`` holds the prior stream back, so no kernel read
issues and the buffer writes port 0 in every cycle. From its first beat
the current stream must then move a beat at every edge until the room of
28 rows (448 beats, N = 64) is full, and none for 2,000 cycles after that.
The prior stream is then released and the frame must end with the expected
output.

Mutant 108
----------

Prior TREADY has the asynchronous port reset, and ``srst_n`` follows it two
edges later. The mutant matters only at an edge where ``srst_n`` is low, the
port reset is released and the intake is still open. A core reset seen by
at least one clk edge clears the intake at the edge before the port reset is
released, so that state never arises. A pulse that no edge sees releases the
port reset at the second edge, while ``srst_n`` is first low at the third,
when the intake still holds its state from before the pulse. The mutant
then raises TREADY for one cycle in the middle of the core's reset, and a
beat is taken and lost. A reset-mode proof of the fast RTL against a netlist
of the changed copy, with ``test_mode`` and ``scan_en`` held at 0, found
``prior_tready`` different, whether or not an edge counts as a clear ends,
as the reading says.

Such a pulse is shorter than the interface's minimum of four cycles, so
``test=reset_glitch`` checks only the port rule: no stream may move a beat
at the eight edges after a quarter-cycle pulse in the middle of a frame.
The pulse follows the last beat of a prior burst, because the bench's burst
rule exempts only a reset that it sees at an edge. A full core reset
follows, and the next frame must pass. A variant of the test with a pulse
over one edge, which was not kept, passed on the changed copy too, as the
reading predicts.

Mutant 29
---------

Without its reset, ``restart`` takes ``(frame_end & continuous) | (restart
& ~go)`` during the reset too. At the first reset edge it can be set by a
frame end in that cycle. At the second the sequencer is idle, so ``go``
clears it. In that one cycle ``copy_now`` is high, because ``first_frame``
is 1, and the active weights take the shadow weights. Every other register
that ``copy_now`` loads has the reset first. The next frame start copies
the weights again before any tile is warped, so no output changes, and no
test can catch the mutant. Two reset-mode proofs of the fast RTL against
a netlist of the changed copy, the second with the unreset registers chosen
after the reset, stopped undecided after about 1,200 s each at 4 threads.
Neither found a difference, and neither found a relation between the
registers, since the weights differ between the designs until the next frame
start. The mutant stays a listed survivor, as in release 1.0.

Runs
----

``make fast-mutant-test`` passed both runs on the fast RTL::

    INFO [cycle 530] current stream: 448 beats taken at full rate
    pass  +test=current_ready +period_ns=10.0
    pass  +test=reset_glitch +period_ns=10.0

``make fast-mutant-faults`` makes a copy of the fast RTL for each of
mutants 7 and 108 and passes only when each run fails there with its
expected first line::

    BENCH FAIL [cycle 84] current stream waited at frame beat 2 with room and no kernel read
    BENCH FAIL [cycle 157] prior stream took a beat at edge 4 after a reset pulse
    fast-mutant-faults: both directed runs failed on their changed copies

With a harmless change in place of mutant 7's, the target failed, as it
must. Both runs also pass on the ECO revision's RTL at 10 ns, 448 beats at
the same cycle, as the fast revision's equality at the ports requires.

The mutants check ran on a copy of the fast configuration with the extra
bench added, with the same draw (all 51 rows and their changes equal)::

    signoff run CONFIG --only mutants -j 4
    PASS  mutants      2 of 2 items passed, 277 s

==============  ============  ============
Draw            W1, W2        M1
==============  ============  ============
all             28 of 30      29 of 30
control         19 of 20      20 of 20
Survivors       7, 29, 108    29
==============  ============  ============

Both runs of the extra bench take 0.8 s together in the sign-off
simulator. At a release only the design's bench counts, so the release
figures stay 93.3% and 95.0%.

The coverage check on the same copy passed unchanged, 100% of lines and
99.6% of branches (the two test-mode arms of ``reset_sync`` uncovered).

Not run: the whole sign-off, and gate-level runs of the new tests, which
sign-off makes only for the design's bench.
