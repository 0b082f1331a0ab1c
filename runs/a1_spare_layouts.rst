A1 to A6: the spare revision's layouts
======================================

The spare revision is the ECO revision's netlist laid out afresh on the
base floorplan with islands of 23 spare cells. Its first two layouts used
the base flow, and both failed setup after routing, at the repair on
extracted wires. A3 to A6 take the fast revision's stages up to placement
and move the islands, the chains and the tree until every own check passes.
A6 is the layout of release 1.2.

A1: the base flow
-----------------

The base flow with the islands placed after global placement. Placement
and the tree were clean (setup +0.950 ns after the tree, clk insertion
3.398 ns at ss with estimated wires). After detailed routing the slack was
+0.473 ns, and the repair on extracted wires then took it to -2.386 ns::

    global route   setup  -0.177 ns  TNS    -0.314 ns  hold   0.006 ns
    repaired       setup   0.036 ns  TNS     0.000 ns  hold   0.101 ns
    routed         setup   0.473 ns  TNS     0.000 ns  hold   0.090 ns
    repaired       setup  -2.386 ns  TNS   -18.899 ns  hold   0.090 ns

The worst paths end at ``blend_tdata``. Global placement left 31 of the 64
``blend_tdata`` registers north of the south bank row, up to y = 1,104 um
(17 of 64, up to y = 887 um, in the base revision). Their nets to the south
edge's pins detoured through the gap east of bank 4, and the slew repair
strung 25 buffers along one of them (``blend_tdata[61]``, 7.8 ns from the
register to the port against a budget of 5.6 ns). The ECO stage's crossing
repeaters left setup at -2.929 ns and one net over 0.4 ns.

A2: the fast revision's bands
-----------------------------

A2 added the fast revision's scan stage, which holds the single-bank
capture registers beside their banks' read pins and the stream port
registers in bands along the die edge. The blend registers stayed by their
pins, but the prior strip's ``cmd_data`` registers moved north of the
south row (median y = 533 um, against 76 um in the base revision), and the
``in_data`` to ``cmd_data`` nets detoured through the gap west of bank 2.
The same repair took +0.702 ns to -1.315 ns, with up to 30 buffers on one
path, and the ECO stage ended at -1.391 ns.

A trial on the tree databases (global route only, slew violators at ss on
global-route parasitics) put the cause in the netlist and the placement,
not in the islands:

============================================  ===============  ==========
Database                                      Setup (ns)       Violators
============================================  ===============  ==========
Base revision (release 1.1)                   +0.738           55
ECO netlist, bands, no islands                +0.236           179
ECO netlist, bands, islands (A2)              +0.089           250
============================================  ===============  ==========

Most violators lie in the south channel at the centre gap (x 1,000 to
1,200 um) and just north of it, where the prior stream crosses the south
bank row.

A3: the fast revision's stages before the tree
----------------------------------------------

The fast revision routes this netlist's larger relative at 10 ns with a
benign repair on extracted wires (+0.429 ns before and after in run W2).
A3 takes its floorplan (the base outline, macros, rows and pins, and a soft
blockage over the north channel), its scan stage with the bands, and its
placement (a buffer at each macro input shared by several banks), with the
islands added after global placement. The tree, routing and finish are the
base revision's, with the fast revision's pad sizing in the ECO stage.
Global route read +0.709 ns with 166 slew violators, and the layout routed
and finished at +0.222 ns (sign-off's slack check). The floorplan check
failed it: the islands had been chosen on the global placement, and the
incremental placement after it moved registers up to 225 um, so 41 control
registers lay over 100 um and 177 others over 150 um from every island.

A4 to A6: islands on the legal placement
----------------------------------------

From A4 the islands are chosen on the legal placement, at the end of the
placement stage, and the placement is legalized around them. Their flops go
into the chains by place. Each run changed one thing:

===  ===================================================  ================  ============  ==============  =============
Run  Change                                               Spacing (own)     clk inser-    Setup, sign-    Other
                                                                            tion, ss      off (ns)
===  ===================================================  ================  ============  ==============  =============
A4   islands on the legal placement, 51 islands           96.7 / 147.7 um   3.556 ns      +0.672          clk chains
                                                                                                            949 to 965
A5   trunk and ribs without the wide rule (the fast       94.8 / 144.9 um   3.383 ns      +0.120          chains 956
     revision's tree), spare flops shared out to the                                                        or 957
     clk chains by strip
A6   six islands within 100 um of the median registers    96.0 / 147.7 um   3.346 ns      +1.076          55 islands,
     (design review, G2)                                                                                    2.94%
===  ===================================================  ================  ============  ==============  =============

A4 failed the clock report (3.556 ns over 3.5 ns, the latest sinks the
current strip's kernel registers and two spare flops behind five rib
stages) and the chain balance, since each spare flop had joined the chain
nearest to it. With the wide rule the router takes the trunk and ribs down
to met1 and met2, as in run L12 of the fast revision; without it A5 came to
3.383 ns. A5's metal change then found too few gates by the median
registers (record *MC1*), and A6 adds islands there. A6 passed the own
floorplan check, the clock report at all three corners and sign-off's
slack, electrical, antenna, routing and equivalence checks (``--only``).
