Extraction of long wires
========================

LP12 leaves three pins over the 0.5 ns slew limit at ss_100C_1v60 in
sign-off, at the far ends of long repeater wires that the flow's own
extraction had read well under it. We compared the two extractions on
release 1.3's layouts (S8 base, E10 ECO, W5 fast, A9 spare, MC6 metal and
LP12 low-power) and found that sign-off prices a wire of a non-default rule
as if it had the default width. This record gives the cause, the figures
per layer, the long nets of LP12 and the clock trees of all six layouts on
both extractions.

Cause
-----

Sign-off extracts each layout from its DEF in OpenROAD, with the kit's
``rules.openrcx.sky130A.*.calibre`` rules and the kit's cut resistances.
The flow's extract stage runs in the router on ``final.odb`` with the same
rules and cut values. The rules give each layer one width (0.14 um on met1
and met2, 0.3 um on met3 and met4, 1.6 um on met5), and sign-off's
extractor takes every wire's resistance and capacitance per um from that
entry, whatever the drawn width. The database that sign-off builds does
hold the rules' widths (0.28 um and 0.6 um shapes), so only the wire ends,
which run half a drawn width past each point, grow. The flow's extraction
divides the resistance by the drawn width over the table's and adds area
capacitance to the wider wire.

We cut ``net26328`` of LP12 and ``clock_trunk_0_net`` of S8 out of their
DEFs, alone on the die with their cells, and extracted each with the max
rules both ways, once as routed and once with the rule taken off:

========================================  ======================  ======================
Case                                      Sign-off's extraction   Flow's extraction
========================================  ======================  ======================
``net26328``, ``wide_crossing``           2,569.9 ohm, 0.1548 pF  1,348.3 ohm, 0.1701 pF
``net26328``, default width               2,564.3 ohm, 0.1544 pF  2,553.3 ohm, 0.1545 pF
``clock_trunk_0_net``, ``clock_trunk``    680.5 ohm, 0.1004 pF    564.8 ohm, 0.1098 pF
``clock_trunk_0_net``, default width      679.8 ohm, 0.1009 pF    664.8 ohm, 0.1009 pF
========================================  ======================  ======================

The resistance is the sum of the net's resistors. At the default width the
two extractions agree within 0.5% on ``net26328``. With its rule,
sign-off's figures barely move. The flow's resistance halves on the wide
layers and its capacitance grows by a tenth. Each as-routed figure equals
that of the whole layout's SPEF (1,348 and 2,570 ohm for ``net26328``,
564.8 and 680.5 ohm for the trunk net), so neighbours change only the
capacitance.

Per layer
---------

Straight 1,000 um wires alone on the die, extracted both ways with the max
rules, give these figures per um. The rules file column is the value at the
file's single width, which sign-off uses at every width. The LEF column is
the technology LEF's sheet resistance over the width and its area plus
two edge capacitances, which neither extraction uses.

Resistance in ohm/um:

=====  ===========  ==========================  ==========  ======  =========  ======
Layer  Width (um)   Rules                       Rules file  LEF     Sign-off   Flow
=====  ===========  ==========================  ==========  ======  =========  ======
met1   0.14         default, ``clock_trunk``    1.665       0.893   1.665      1.665
met1   0.28         ``wide_crossing``           1.665       0.446   1.665      0.833
met2   0.14         default, ``clock_trunk``    1.665       0.893   1.665      1.665
met2   0.28         ``wide_crossing``           1.665       0.446   1.665      0.833
met3   0.30         default                     0.2322      0.157   0.2323     0.2325
met3   0.60         both rules                  0.2322      0.078   0.2324     0.1164
met4   0.30         default                     0.2322      0.157   0.2323     0.2325
met4   0.60         both rules                  0.2322      0.078   0.2324     0.1164
met5   1.60         all                         0.0242      0.018   0.0242     0.0243
=====  ===========  ==========================  ==========  ======  =========  ======

Capacitance of a wire without neighbours in fF/um (the rules file's figure
is twice its fringe over the substrate at the widest spacing):

=====  ==========  ==========  ======  ========  ======
Layer  Width (um)  Rules file  LEF     Sign-off  Flow
=====  ==========  ==========  ======  ========  ======
met1   0.14        0.0978      0.0847  0.0979    0.0979
met1   0.28        0.0978      0.0884  0.0979    0.1080
met2   0.14        0.0907      0.0779  0.0907    0.0908
met2   0.28        0.0907      0.0803  0.0908    0.0995
met3   0.30        0.0973      0.0857  0.0973    0.0973
met3   0.60        0.0973      0.0894  0.0973    0.1077
met4   0.30        0.0923      0.0759  0.0923    0.0923
met4   0.60        0.0923      0.0784  0.0923    0.1011
met5   1.60        0.1031      0.0878  0.1033    0.1034
=====  ==========  ==========  ======  ========  ======

``clock_trunk`` keeps met1 and met2 at 0.14 um and doubles met3 and met4
with twice the spacing. ``wide_crossing`` doubles met1 to met4. OpenROAD's
``-lef_res`` option divides by the drawn width but takes the LEF's lower
sheet resistance (794 ohm for ``net26328`` alone), so it is no match for
either reading.

Segments by hand
----------------

A segment's resistance by hand is its length plus the drawn width, times
the rules file's ohm/um, and for the flow's reading times the table width
over the drawn width. Each via is one cut at the kit's value (mcon 9.3 ohm,
via 4.5 ohm, via2 and via3 3.41 ohm).

==================================================  =============  =================  ===========
Segment                                             Default width  Sign-off resistor  Drawn width
==================================================  =============  =================  ===========
``net26328``, met1, 298.54 um at 0.28 um            497.44 ohm     497.44 ohm         248.72 ohm
``net26328``, met1, 267.26 um at 0.28 um            445.37 ohm     445.37 ohm         222.68 ohm
``net26328``, met2, 265.88 um at 0.28 um            443.07 ohm     443.07 ohm         221.54 ohm
``net26328``, met1, 184.46 um at 0.28 um            307.53 ohm     307.53 ohm         153.77 ohm
``clock_trunk_0_net``, met3, 342.24 um at 0.6 um    79.62 ohm      79.62 ohm          39.81 ohm
``clock_trunk_0_net``, met4, 301.35 um at 0.6 um    70.13 ohm      70.13 ohm          35.06 ohm
``net26328``, all wires and 32 vias                 2,569.9 ohm    2,569.9 ohm        1,355.4 ohm
``clock_trunk_0_net``, all wires and vias           680.5 ohm      680.5 ohm          579.6 ohm
==================================================  =============  =================  ===========

Sign-off's SPEF matches the default-width reading to 0.01 ohm. The flow's
SPEF cuts wires into pieces of at most 50 ohm, so only its totals compare,
1,348.3 ohm (0.5% under the drawn-width reading) and 564.8 ohm (2.6%
under, the same gap as at the default width, from the vias of the trunk's
seven branches).

Over LP12's 48 signal nets with ``wide_crossing``, sign-off reads 1.03 to
1.91 times the flow's resistance from driver to farthest load (median
1.64) and 0.69 to 0.96 times its capacitance (median 0.88).

Long nets of LP12
-----------------

``scripts/long_nets.py`` lists every signal net whose pins span more than
700 um (half perimeter of the box around the pin centres) and the named
pins, with the resistance from the driver to the far pin, the total
capacitance and the far pin's slew at ss in OpenSTA, on both SPEFs. On
LP12 (``make lp-long-nets`` with the three pins in ``LP_SLEW_PINS``)::

    long_nets: 9 nets over 700 um and 3 named pins; far-end slew at ss over 0.50 ns: flow 1, sign-off 3; worst flow 0.574 ns at load_slew26653/A, worst sign-off 0.645 ns at load_slew26813/A

========================  =========  =============  ==============  ==============  =========  =============
Far pin                   Span (um)  Rule           R flow /        C flow /        Slew flow  Slew sign-off
                                                    sign-off (ohm)  sign-off (pF)   (ns)       (ns)
========================  =========  =============  ==============  ==============  =========  =============
``load_slew26813/A``      499.3      wide_crossing  1348 / 2570     0.233 / 0.221   0.475      0.645
``load_slew26653/A``      490.5      default        2352 / 2377     0.225 / 0.240   0.574      0.628
``load_slew27139/A``      488.2      default        1526 / 1576     0.238 / 0.269   0.482      0.557
``load_slew26613/A``      1458.4     default        854 / 862       0.255 / 0.270   0.194      0.217
``load_slew21559/A``      810.8      wide_crossing  527 / 996       0.142 / 0.136   0.235      0.259
``clock_gate_copy_554``   805.0      wide_crossing  716 / 1156      0.222 / 0.193   0.394      0.368
``load_slew21852/A``      801.8      wide_crossing  495 / 878       0.189 / 0.168   0.336      0.328
``clock_gate_copy_574``   775.9      wide_crossing  625 / 1126      0.188 / 0.170   0.308      0.328
``rebuffer22535/A``       760.5      wide_crossing  455 / 850       0.140 / 0.131   0.256      0.259
``load_slew21483/A``      716.2      default        579 / 583       0.134 / 0.142   0.220      0.236
``load_slew21415/A``      707.8      wide_crossing  657 / 1215      0.171 / 0.160   0.310      0.333
``load_slew21780/A``      703.4      default        908 / 916       0.114 / 0.117   0.234      0.242
========================  =========  =============  ==============  ==============  =========  =============

The two gate rows are the ``GATE`` pins. OpenSTA on sign-off's SPEF gives
the three pins exactly sign-off's figures (0.645, 0.628 and 0.557 ns).

Only ``load_slew26813/A`` is the wide rule's doing. Its wire reads 0.475 ns
on the flow's SPEF and 0.645 ns on sign-off's, in OpenSTA and in the
router's timer alike. The other two pins end chains of repeaters on
``scan_en``, with default-width wire, where the two extractions agree on
the resistance within 4% and sign-off reads 7% and 13% more capacitance.
OpenSTA reads them at 0.574 and 0.482 ns on the flow's own SPEF, so
``load_slew26653/A`` is over the limit there too. The router's timer reads
0.376 and 0.242 ns on that same file, since it gives the start of each
chain almost no slew (0.0004 ns at ``wire27120/A`` against 0.048 ns in
OpenSTA) while the functional constraints hold ``scan_en`` at 0. The
record *LS1 to LP11* took its 0.38 to 0.48 ns from that timer.

Clock trees on both extractions
-------------------------------

``scripts/clock_insertion.tcl`` takes ``CLOCK_SPEF_DIR``, a folder of
``<corner>.spef`` files such as a sign-off run's ``parasitics``, in place of
the flow's files, and names the file in its verdicts. Without it the
report's output is unchanged (the six final reports below were byte-equal
to the former script's but for the time of reading the SPEF). Each
revision's final report was run with the settings of its make target on
both extractions, reading release 1.3's databases and files in place and
writing its logs elsewhere. Insertion / skew in ns, all 20 SRAM clock pins
among the sinks:

====  ======  =============  =================  ==============  ==================
Run   Corner  clk, flow      clk, sign-off      axil_clk, flow  axil_clk, sign-off
====  ======  =============  =================  ==============  ==================
S8    ss      3.411 / 0.452  3.321 / 0.445      3.078 / 0.025   3.094 / 0.020
S8    tt      1.899 / 0.257  1.875 / 0.258      1.696 / 0.014   1.712 / 0.016
S8    ff      1.272 / 0.167  1.263 / 0.171      1.124 / 0.010   1.136 / 0.010
E10   ss      3.412 / 0.452  3.322 / 0.445      3.078 / 0.025   3.094 / 0.020
E10   tt      1.900 / 0.257  1.876 / 0.258      1.696 / 0.014   1.712 / 0.016
E10   ff      1.273 / 0.167  1.266 / 0.174      1.124 / 0.010   1.136 / 0.010
W5    ss      3.454 / 0.334  **3.525** / 0.372  3.102 / 0.036   3.069 / 0.035
W5    tt      1.962 / 0.220  2.014 / 0.244      1.706 / 0.021   1.692 / 0.016
W5    ff      1.319 / 0.155  1.347 / 0.167      1.129 / 0.014   1.125 / 0.013
A9    ss      3.346 / 0.396  3.439 / 0.462      3.173 / 0.029   3.174 / 0.029
A9    tt      1.894 / 0.242  1.966 / 0.280      1.749 / 0.020   1.757 / 0.020
A9    ff      1.273 / 0.164  1.317 / 0.187      1.164 / 0.015   1.170 / 0.014
MC6   ss      3.356 / 0.394  3.445 / 0.462      3.176 / 0.030   3.177 / 0.029
MC6   tt      1.900 / 0.240  1.969 / 0.277      1.750 / 0.020   1.759 / 0.020
MC6   ff      1.276 / 0.164  1.318 / 0.185      1.164 / 0.015   1.171 / 0.014
LP12  ss      3.417 / 0.465  3.442 / 0.457      3.062 / 0.024   3.038 / 0.033
LP12  tt      1.903 / 0.263  1.932 / 0.272      1.674 / 0.012   1.669 / 0.017
LP12  ff      1.271 / 0.191  1.290 / 0.191      1.103 / 0.008   1.102 / 0.010
====  ======  =============  =================  ==============  ==================

One figure is over its limit: W5's clk insertion on sign-off's SPEF at ss,
3.525 ns against 3.5 ns::

    clk        6690 sinks (20 macro pins)  insertion 3.525 ns  earliest 3.152 ns  mean 3.314 ns  skew 0.372 ns
    clock_insertion: FAIL: ss_100C_1v60 on /var/cache/bayadere/rel13_build/signoff/bayadere_fast/parasitics/ss_100C_1v60.spef, clk insertion 3.525 ns over 3.500 ns

No skew is over 0.6 ns. A9, MC6 and LP12 keep 55 to 61 ps of insertion
margin on sign-off's SPEF.

S8 and E10 route the trunk and ribs with ``clock_trunk``, 0.6 um on met3
and met4. By the per-layer table sign-off reads those wires at 0.2322
ohm/um and 0.097 or 0.092 fF/um, the flow at 0.1164 ohm/um and 0.108 or
0.101 fF/um, so sign-off doubles their resistance and takes 9 to 10% off
their capacitance. Over the whole layout it reads the 256 trunk and rib
nets with 7% less capacitance (16.42 against 17.66 pF) and 15 to 20% more
resistance. The trunk and rib inverters drive mostly capacitance, so each
stage gets faster while the wires add little. On the path to the latest
sink the wire from ``clock_rib_53_b`` to ``clock_rib_55_a`` takes 3 ps more
(127 against 124 ps), and ``clock_rib_55_b/Y`` is reached 91 ps sooner
(2.207 against 2.298 ns), which is the whole 90 ps of the insertion. The
other four layouts route their trunk and ribs at the default width, where
sign-off reads 8 to 11% more capacitance than the flow (the rib nets of W5
21.81 against 20.02 pF, of LP12 13.46 against 12.46 pF) with the same
resistance within 3%. This comes from the wires' surroundings, not their
width, and it makes the ribs of W5, A9 and MC6 71 to 93 ps slower at ss.
In LP12 the ribs lose 48 ps and the gate copy on the path wins 17 ps back,
since sign-off reads the other clock nets (taps, gates and leaves) 11 to
12% lighter than the flow does in S8, W5 and LP12 alike.

Checks seen to fail
-------------------

Each of these ended with exit code 1:

* ``long_nets.py`` with a sign-off SPEF that does not exist, with a copy of
  LP12's sign-off SPEF lacking ``net26328``, and with a copy whose resistor
  of 497.44 ohm in that net had lost its value.
* The clock report with ``CLOCK_SPEF_DIR`` on an empty folder (before any
  corner is timed), on a folder of W5's sign-off files read on S8's
  database (a clock net without parasitics), and with estimated parasitics.
* The clock report on W5's sign-off SPEF, as above.

Not checked
-----------

* No layout was changed. The three pins stay open in ``tb/pending``.
* The per-layer figures are for the max rules. The nom and min rules have
  one width per layer too, and sign-off's tt and ff files were only read by
  the clock report.
* The router's timer reads slew on the nets of the test controls only with
  the controls free. Held at their constants by the constraints, as in the
  flow's slew reports and the ECO stage's crossing rule of release 1.3, it
  gives their nets almost no slew, and with ``scan_en`` and ``test_mode``
  free in both modes it reads ``load_slew26653/A`` at 0.574 ns and
  ``load_slew27139/A`` at 0.483 ns on the flow's SPEF, as OpenSTA does.
  Repair always ran with the controls free. The reports of the low-power
  layouts after LP12 read them free too.
* Where sign-off's extra capacitance on default-width trunks and ribs comes
  from (coupling or the layers below) was not taken apart.
* The SRAMs have typical views only, so every figure at an SRAM pin is an
  estimate.
