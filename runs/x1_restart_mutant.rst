X1: the restart flag mutant
===========================

One mutant has survived every revision's draw since release 1.0. In the metal
revision's run it is number 25, ``rst_n`` stuck at 1 in the logic of the
sequencer's ``restart`` flag (number 29 of the fast draw, record *M1*). In
reset the flag then takes its running next state,
``(frame_end & continuous) | (restart & ~go)``, in place of 0.
``tests/cases/restart_mutant.patch`` makes the same change in a copy of the
metal sources. We looked again for a test that catches it, and proved what
the equivalence checker can state about it.

What the mutant changes
-----------------------

The flag is set only by the end of a CONTINUOUS frame. If the first reset
edge at the sequencer falls on such a frame end, the copy keeps the flag for
one cycle. At the next reset edge the sequencer is idle, so ``go`` is high
and clears the flag. In that cycle ``copy_now`` is high too, because
``first_frame`` is 1, and the active weight table takes the shadow weights.
Every other register that ``go`` or ``copy_now`` loads has the reset first.
The active table has no reset and is read only by the warp's tile load,
which follows the next frame start, and the first frame after a core reset
always copies the shadow set again. No port changes, so no legal test can
catch the mutant.

The flag needs two reset edges at the sequencer. The synchronizer gives two
for a pulse on ``rst_n`` that no edge sees and six for the specification's
minimum of four cycles (a simulation of ``reset_sync`` alone). Only the
test-mode bypass, in shift mode, passes a single edge.

The unit bench ``tests/restart_unit/restart_unit_tb.sv`` runs both
sequencers side by side, the mutated copy renamed ``sequencer_mutant``, and
``make restart-unit-bench`` runs it once for each length of reset. Each
sequencer has its own model of the register file's START and
``APPLY_PENDING`` bits, which the core reset leaves alone, and of the
streams, which hold every row and send a tile row as soon as it is released.
From every register at 0 and a reset of six cycles, the bench starts a
CONTINUOUS frame of 16 rows with one weight set and writes a second set into
the shadow registers during the frame. The test reset begins at the edge that
ends the frame, and 64 cycles later the bench writes a third set and START.
It compares every output in each cycle until both sequencers are idle. Cycle
0 is the state after the reset's first edge.

=======================  ===================  =====================  ===========================
Reset at the sequencer   ``restart``          Other outputs          ``weights`` output
=======================  ===================  =====================  ===========================
1 cycle, below minimum   differs in cycle 0   differ first in        differs in cycles 1 to
                         alone, still set     cycle 1, at            14,407, until the copy
                         when the reset ends  ``apply_ack``          takes the START after the
                                                                     frame it began itself
2, 4 or 6 cycles         differs in cycle 0   equal                  differs in cycles 1 to 65,
                         alone, clear when                           equal from the START's copy
                         the reset ends                              in cycle 66
=======================  ===================  =====================  ===========================

An earlier bench, which was not kept, gave the same rows for one and four
cycles, except that it had the flag stay set after a reset of one cycle. The
flag is still set when that reset ends, and the frame that the copy then
starts clears it at the next edge. With two cycles or more, the second reset
edge clears the flag and loads the shadow weights, as the reading above
says. The bench fails on any other outcome, and also when a sequencer holds
the other's flag or weights.

With one cycle of reset the copy starts a frame on its own. The locked bench
passes on the copy, as the sign-off runs show. The four-state reset check
(``reset_check_tb`` on the metal sources with the patch) passed on the copy
too, although a four-state run from an unknown start leaves the copy's flag
unknown after the reset.

Proofs
------

The checker's reset mode, with ``rst_n`` held low for four cycles, found the
metal sequencer and a netlist of the copy not equivalent, with or without
the unreset registers chosen after the reset::

    Verdict: NOT-EQUIVALENT (exit 1)
    the designs differ at apply_ack in frame 18

After its reset the checker leaves ``rst_n`` free, and the witness holds it
low again for one cycle at a frame end, which the specification does not
allow and the synchronizer never gives. The sequencer alone has no
synchronizer. A small model of the flag and the weight copy with
``reset_sync`` in front, which was not kept either, ended undecided in the
same mode: no relation between the registers was found, since the flag
differs for a cycle inside every reset that begins at a frame end. The fast
revision's reset-mode proofs of the whole block stopped undecided too
(record *M1*).

``make restart-mutant-proof`` therefore splits the claim into proofs of the
sequencer alone that the checker can state. A gate netlist of each copy is
made with its registers kept by name, and the job files are written in
``build/restart_proof``.

* Each netlist equals its own RTL, register by register.
* The copy's netlist equals the metal RTL, register by register, while
  ``rst_n`` is held high.
* The checker lists what four reset cycles set, from any start state, in
  both netlists. The lists must be the same, and ``restart`` must be set
  to 0 in both.

::

    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at constants: rst_n=1 ...
    307 set, 68 unset, and 204 unset that a port may show within 32 ticks
    307 set, 64 unset, and 208 unset that a port may show within 32 ticks
    restart-mutant-proof: the copies agree outside reset, and the reset sets 307 register bits alike in both, restart among them

With one reset cycle the copy's listing leaves ``restart`` unset, and with
two it sets it to 0, as the reading above says. So after any legal reset the
two sequencers agree in every register that the reset sets, and from then on
they are the same machine. The proofs do not cover the registers that the
reset does not set. Of these only the active weight table can take another
value in the copy, and its use rests on the reading above.

The fault case
--------------

``tests/cases/restart_mutant_bad.patch`` resets the flag to 1, so the copy
starts a frame by itself after every reset.
``make restart-mutant-proof-fault`` runs the same proofs on it and passes
only if every equivalence proof passes and the two reset listings differ in
the flag alone::

    250d249
    < set 0 restart
    298a298
    > set 1 restart
    restart-mutant-proof-fault: the proof failed on the spoiled copy, at restart

``make restart-unit-bench-fault`` runs the bench for a reset of four cycles
with the roles swapped, the metal sequencer in the copy's place. It passes
only if the bench fails, and first at the flag::

    RESTART UNIT FAIL: cycle 0: restart is 1 in the metal sequencer and 0 in the mutant
    restart-unit-bench-fault: the bench failed with the roles swapped, at the flag

``make restart-unit-bench`` also failed on the spoiled copy, at all four
reset lengths, since the flags differ from the power-on reset on, and with a
missing bench file.

=================================  ========  ============
Target                             Result    Time
=================================  ========  ============
``restart-mutant-proof``           passed    4.0 s
``restart-mutant-proof-fault``     passed    3.5 s
``restart-unit-bench``             passed    0.6 s
``restart-unit-bench-fault``       passed    0.5 s
=================================  ========  ============

Not covered
-----------

* The weight table's reset-time load and its later use are argued, not
  proved. The unit bench shows them for one frame and four reset lengths.
* The bench drives the sequencer's own reset, without the synchronizer. That
  a legal reset on ``rst_n`` gives the sequencer at least two reset edges
  rests on a simulation of ``reset_sync`` alone, and the model with
  ``reset_sync`` in front ended undecided. Neither was kept, so it is
  unproved that the block, rather than the sequencer, agrees with the metal
  revision after every legal reset.
* The reset listing is the checker's own analysis, without the certificate
  that its equivalence verdicts carry.
* The sign-off draw still lists the mutant as a survivor. No test was added,
  and the whole sign-off was not run.
