MC1 to MC3: the metal change
============================

The metal revision adds CTRL bit 4 (``MOTION_OFF``) to the spare
revision's routed layout from spare cells alone. Three forms of the change
were laid out and judged by the stage's own slew report on extracted wires
and by the sign-off command's ``--only`` runs of electrical, frozen and
equiv. MC3 is the form of release 1.2.

=====  =====================================  ===============  ==============  =============================
Run    Form                                   Pins over 0.4    Worst slew      Sign-off (``--only``)
=====  =====================================  ===============  ==============  =============================
MC1    zeroing gates at the median            31               1.55 ns         not run
       registers' data inputs, on spare
       layout A5
MC2    zeroing and read-back through the      14               0.474 ns        electrical failed at
       registers' scan muxes, on A6                                            0.516 ns on an earlier
                                                                               mapping; equiv failed
MC3    gates at the data inputs again on      14               0.471 ns        electrical, frozen and
       A6, the read decode from the port                                       equiv pass
       buffers, two flops renamed
=====  =====================================  ===============  ==============  =============================

MC1 took the median registers' old next-state nets, seven of them driven
by an ``o21ai_0``, to zeroing gates in islands 53 to 141 um away. Such a
cell reaches 1.5 ns of slew on that wire, and no cell may be resized. The
spare layout then gained six islands within 100 um of the median registers
(design review, G2), as run A6 records.

MC2 left the old next-state nets alone and zeroed the registers through
their scan muxes: the scan enable became ``scan_en | motion_off`` and the
scan input ``scan_en & chain``. Our proof of the patched netlist holds the
scan enable at 0 and reads the flops' Liberty function, but sign-off's
equivalence left the median registers unpaired, and the form takes 16 AND
gates where the islands by the median hold 12.

MC3 returns to gates at the data inputs, now in the islands beside the
median registers. The mapping had taken a MUX2 and an A22O of the logic for
an AND with one inverted input, which the proof of the patched netlist
caught (``shd_motion_off`` and ``motion_off`` differed); those gates now
keep their function. The read-back decodes the address bits from their port
buffers, since the register file's own decode comes from weak cells, and
the new bit selects with the write enable alone. Sign-off pairs the two new
registers only by name, so their spare flops take the registers' names, and
the frozen table lists the four names.

MC3's stage report::

    changed nets: 74
    wire of the changed nets: 6638.9 um
    worst slew on the changed nets: 0.471 ns at spare_37_18/A
    14 pins of changed nets over the target of 0.4 ns
    worst setup slack through the changed nets: 2.835 ns at spare_35_12/X

The pins over the target lie on four nets: a 436 um repeater hop of
``motion_off`` between islands 43 and 37 (0.471 ns), the ``high_zero`` tap
with eight pins (0.453 ns), the old next state of ``s_axil_rdata[4]`` and
one median register's (0.451 and 0.425 ns). ``make metal-slew-target``
fails on them. A repeater between islands 43 and 37 would need an island
where the current bank 0 and the middle band meet, where no register asked
for one.
