LS1 to LP11: the low-power revision's synthesis and layouts
===========================================================

The low-power revision is the metal revision's RTL synthesized with
register-level clock gates and laid out on the spare revision's flow. The
goal is the standard cells' power on the sustained workload, at most
56.0 mW against the metal revision's 70.0 mW (run MC5). Three trial
syntheses chose the gating, and eleven layouts moved the tree, the gate
copies and the routing until every item but two passed. LP11 is the layout
of release 1.3, and its goal and three slew pins stay open. Each layout was judged by the sign-off
power check alone (``signoff run ... --only power``) and the project's clock
report on extracted wires, and LP6, LP7, LP8 and LP11 by the whole sign-off run.

LS1 to LS3: trial syntheses
---------------------------

All three gate enables of at least eight bits with ``sdlclkp_4``.

============  ===========================  ======  =========  ======================  ============
Trial         Gating                       Gates   Gated      Enables kept as muxes   Small sets
                                                   bits                               left
============  ===========================  ======  =========  ======================  ============
LS1           every unit, no activity      208     2,450      182                     66 bits
LS2           SAD array and warp left out  206     2,428      182                     66 bits
LS3           LS2 with the workload's      268     2,246      0                       280 bits
              port activity, power
              weight 1
============  ===========================  ======  =========  ======================  ============

LS1 put two gates behind the warp's own gate, a second level that the tree
stage does not build, so the SAD array and the warp are left out from LS2
on. LS3 is the revision's synthesis. With the activity it drops the
multiplexers that LS1 and LS2 kept beside their gates, gates the median's
tile vectors (816 bits), both stream buffers (512 and 256 bits), the
tracker's SAD rows (288 bits) and the median ring (117 bits), and leaves the
current strip's FIFO data (128 bits) ungated, which LS1 and LS2 gated. The sequencer's weight copy (128 bits, loaded once a frame) kept
its multiplexer in all three, and is ungated.

LP1: gates on the taps' outputs
-------------------------------

Each gate was copied per 350 um cluster, and the copies hung on the output
of the nearest plain tap, beside the tree below it. The power goal was met
at once, and the clock targets were not::

    logic power    54.99 mW   clock 18.57   sequential 17.25   combinational 19.16
    clk at ss      insertion 3.569 ns  skew 0.880 ns   FAIL
    clock_gate_copy_385  CLK 2.604 ns  GCLK 3.541 ns  0.185 pF  0.843 ns slew
    clock_tap_210        0.417 pF, 57 loads, 0.756 ns

Copies of nine registers spread over 320 um took 0.94 ns, and taps with
dozens of copies on their outputs slowed their own trees.

LP2: gate taps
--------------

The copies near each plain tap are fed by gate taps (``clkbuf_8``, up to
eight copies each) that share the plain tap's input, and are padded like
taps by the mean arrival at their registers. Copies hold at most 16
registers within 150 um. 455 copies on 71 gate taps::

    logic power    55.86 mW   clock 19.38   sequential 17.27   combinational 19.21
    clk at ss      insertion 3.225 ns  skew 0.497 ns   PASS

LP3: clkbuf_8 roots and wider clusters
--------------------------------------

The roots of the trees below the taps became ``clkbuf_8`` and the sink
clusters 120 um wide, and copies could span 200 um. The tree builder added a
level of 119 buffers below the weaker roots, the latest tap came later, and
padding took 363 pads against 176::

    logic power    57.01 mW   clock 20.73
    clk at ss      insertion 3.499 ns  skew 0.502 ns

LP4: clkbuf_16 roots, clkbuf_4 taps
-----------------------------------

The roots went back to ``clkbuf_16`` with the default clusters, and the
plain taps, which drive only their roots, became ``clkbuf_4``. Copies of up
to 16 registers within 200 um gave 424 copies::

    logic power    55.10 mW   clock 18.81   sequential 17.27   combinational 19.02
    clk at ss      insertion 3.283 ns  skew 0.472 ns
    axil_clk and clk insertions differ by 0.611 ns, over 0.600 ns   FAIL

The AXI4-Lite root was padded to half a pad short of the core tree's mean.

LP5 and LP6: padding and the gate enables
-----------------------------------------

The AXI4-Lite root is now padded to the core tree's mean. LP5 stopped in the
ECO stage, where a crossing repeater had to take a gate copy's enable and
the copy was kept from changes with the tree (ODB-0370). From LP6 the copies
leave the keep list at the end of the tree stage, and their clock nets stay
kept. LP6 passed the own checks and was judged by the whole sign-off run::

    logic power    55.05 mW   clock 18.80   sequential 17.28   combinational 18.97
    FAIL  clocks      slew at tt 195.5 ps (at most 150) at gated clock pins, 218 of 6957 pins over
    FAIL  electrical  load_slew25976/A 0.588 ns (at most 0.5), a 0.27 pF scan enable wire
    FAIL  electrical  cur_tlast, rst_n meet logic with no buffer
    FAIL  lock        the reset check's bench had been changed (restored)

The flow's own extraction read 0.29 ns at ``load_slew25976/A``, half of
sign-off's. The 40 copies over 0.22 ns at ss are those of the 458 with the
most wire.

LP7: smaller copies, short wires, port buffers
----------------------------------------------

Copies hold at most eight registers within 80 um, the leaves aim at 4/5 of
0.25 ns at ss, no wire runs over 700 um after the tree's repair, every input
that meets logic gets its buffer back ahead of the tree, and long signal
nets (over 700 um between pins) are routed wide from a 0.25 ns target. 623
copies on 91 gate taps. Every sign-off item but the electrical one and the
goal passed, the clocks check among them::

    logic power    56.46 mW   clock 20.09   sequential 17.26   combinational 19.11
    FAIL  electrical  clock_rib_74_a/A 0.711 ns, clock_rib_47_a/A 0.618 ns (at most 0.5)
    FAIL  goals       logic_power_mw 56.465 (at most 56)

The wide-net rule had taken the trunk's ribs too, whose inverters then saw
the heavier wires. The smaller copies and their gate taps took about 1.1 mW
more than LP4's.

LP9 and LP10: wide nets and a bank antenna
------------------------------------------

Clock nets go wide only from the flow's common 0.4 ns target, and gate taps
drive up to twelve copies on ``clkbuf_4``. Both layouts stopped in the
finish stage with a bank data pin (``din0[25]`` of two banks on one net)
over the antenna rule after three rounds of diodes. LP10 kept nets into the
banks out of the wide-net rule, and the pin stayed over: the net had been
made by the tree stage's repair, which joined the two banks' inputs that
the placement stage had split.

LP11: bank inputs split again
-----------------------------

After the tree's repair, every bank input on a net of several banks gets its
own buffer again (112 pins). The antenna rule passed in the first round, and
the whole sign-off run passed every item but two::

    logic power    56.06 mW   clock 19.63   sequential 17.27   combinational 19.15
    clk at ss      insertion 3.417 ns  skew 0.465 ns   PASS (own report, 657 gates, worst 0.037 pF)
    setup +0.030 ns   hold +0.131 ns
    FAIL  electrical  load_slew26813/A 0.645 ns, load_slew26653/A 0.628 ns, load_slew27139/A 0.557 ns (at most 0.5)
    FAIL  goals       logic_power_mw 56.06 (at most 56)

The three pins are at the far ends of long repeater wires, and the flow's own
extraction reads them at 0.38 to 0.48 ns. The ECO stage split the crossing
nets over 0.4 ns and left ``net26328`` (0.47 ns), which crosses no gap. The
new bank input buffers came after timing repair and took setup from about
1 ns to +0.03 ns. Both misses are open in ``tb/pending``.

=====  ===========  ==========  ===============  ==================  ======================
Run    Logic (mW)   Clock (mW)  Gate copies      clk insertion /     Verdict
                                                 skew at ss (ns)
=====  ===========  ==========  ===============  ==================  ======================
LP1    54.99        18.57       417              3.569 / 0.880       clock report fails
LP2    55.86        19.38       455              3.225 / 0.497       power and clocks only
LP3    57.01        20.73       424              3.499 / 0.502       power and clocks only
LP4    55.10        18.81       424              3.283 / 0.472       balance fails
LP6    55.05        18.80       424              passes              clocks, electrical
LP8    56.46        20.09       623              3.407 / 0.538       electrical, goal
LP11   56.06        19.63       623              3.417 / 0.465       electrical, goal
=====  ===========  ==========  ===============  ==================  ======================

Not run: a repair of the three long wires on the routed database, and a
layout that keeps LP4's copies with leaves sharp enough for the 0.15 ns
clock pin limit at tt.
