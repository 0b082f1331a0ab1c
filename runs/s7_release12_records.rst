S7, E9, W4, A8, MC5, V7 and V8: release 1.2 with its records
=============================================================

The first release 1.2 build (record *Release 1.2 from a clean checkout*)
left the metal revision without a row in ``runs/signoff.csv``, so its
release run V6 failed on the record item, and the spare revision's row,
which V5 had compared, was lost with the same file. This build records all
five revisions and repeats both release runs.

``make signoff RECORD=1`` ran in a fresh clone of commit a531558 with an
empty build folder and an empty home, at 8 threads, in 69 minutes. Every
build input is the same as in commit b2001a7 but the metal revision's
picture recipe (commit e556d1a) and its cell goals (commit a8240a2). It
built the five revisions from the sources, ran the project's own checks on
each layout and the whole sign-off run of each configuration with
``--record``:

=====  ==========  ==================================================
Run    Revision    Verdict
=====  ==========  ==================================================
S7     base        SIGNOFF PASS, 28 passed
E9     ECO         SIGNOFF PASS, 29 passed
W4     fast        SIGNOFF PASS, 28 passed
A8     spare       SIGNOFF PASS, 28 passed
MC5    metal       SIGNOFF PASS, 29 passed
=====  ==========  ==================================================

The record item does not compare in a run that writes the records; each of
the five wrote its 14 figures. The file was committed as cd26d00, the clone
was brought to that commit (no build input changed) and the release runs
followed on the same layouts, each in its own output folder:

=====  ==========  ==================================================
Run    Revision    Verdict
=====  ==========  ==================================================
V7     spare       SIGNOFF PASS, 29 passed, release, nothing unrun
V8     metal       SIGNOFF PASS, 30 passed, release, nothing unrun
=====  ==========  ==================================================

Excerpt of V8's report (``build/signoff/bayadere_metal.v8``)::

    frozen    pass  base_layers, clock_tree, pins, pin_order, outline,
                    layer/met5, layer/via4, listed
    equiv     pass  111 of 111 outputs and 6849 of 6849 registers' next
                    states proved equal to the synthesised netlist
    goals     pass  cells_added 2 (at most 2), cells_removed 2 (at most 2),
                    cells_resized 0, cells_moved 0
    SIGNOFF PASS bayadere_metal: 30 passed; not applicable: lock, rebuilt,
                    levels, faults

Every final DEF of this build is byte-equal to the first release 1.2
build's (sha256 ad8a51d5... base, f2f6110c... ECO, 041b470f... fast,
7c2f24c1... spare, 9dd16740... metal), and the base, ECO and fast ones to
release 1.1's. The own checks gave the same figures as that build: spare
floorplan check 55 islands, farthest control register 96.0 um, other 147.7
um, 110 spare flops on the chains (8 16 15 15 14 14 14 14); spare clock
report clk 3.346 / 0.396 ns and axil_clk 3.173 / 0.029 ns at ss, clk 1.894
/ 0.242 ns at tt and 1.273 / 0.164 ns at ff, 102 and 8 spare flops among
the sinks; metal proof of the patched netlist EQUIVALENT; metal clock
report clk 3.356 / 0.394 ns at ss; hand-off views of each revision, 6
models within limits.

Sign-off figures of the recorded runs (func; setup at ss, hold at ff):

==========  ==========  ========  ========  ===============
Revision    Setup ns    Hold ns   Power mW  Cell area um2
==========  ==========  ========  ========  ===============
base        +0.796      +0.096    143.9     457,053
ECO         +0.792      +0.096    143.9     458,750
fast        +0.564      +0.089    181.5     504,385
spare       +1.076      +0.093    147.0     483,273
metal       +1.075      +0.093    147.0     483,273
==========  ==========  ========  ========  ===============

The base row of ``runs/signoff.csv`` had kept the figures of run S2 (setup
+0.766 ns, cell area 460,104 um2) and the fast row those of run W1; both
now hold this build's. The area in the run table's rows S7 to V8 is the
sign-off command's cell area.

Not run in the clone: ``make metal-slew-target``, which fails on the 14
pins over 0.4 ns that record *MC1 to MC3* lists, and the spoiled-input
cases, which the first release 1.2 record reports on the same layouts.
