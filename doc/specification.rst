Bayadere-MCP specification
==========================

Bayadere-MCP is the speckle-tracking persistence engine of a handheld cardiac
ultrasound processor. For every envelope frame it measures the tissue motion
between that frame and the previous blended output, warps the previous output
along the motion and blends the two. The block is implemented flat in
sky130hd with ten sky130 SRAM macros and runs at 83.33 MHz at ss_100C_1v60.

This document is the specification of the block. The registers and the port
behaviour in every corner case are in the interface document
(*Bayadere-MCP interface*). The reference model in ``model/`` implements the
function section below exactly, and the testbench checks the RTL against it.

Function
--------

Frame and tiles
~~~~~~~~~~~~~~~

A frame holds 128 lines (columns, x = 0..127) by N samples (rows, y = 0..N-1)
of 8 bits. N is programmed in FRAME_ROWS and is a multiple of 8 from 16 to
512. A row is one sample depth across all lines, 128 bytes or 16 beats of 64
bits. Sample 0 of a beat is in bits 7:0, and beat b of a row holds lines 8b
to 8b+7. Rows arrive in order on every stream.

The frame is cut into 8x8 tiles, R = N/8 tile rows by 16 tile columns. Tile
(i, j) covers rows 8i..8i+7 and columns 8j..8j+7, and its tile index is
k = 16i + j.

Coordinates outside the frame take the nearest edge sample in both
directions. We write ``cy(y) = min(N-1, max(0, y))`` and
``cx(x) = min(127, max(0, x))``. ``cur`` is the current frame and ``prior``
the previous blended frame, as the frame DMA returns it.

Motion search
~~~~~~~~~~~~~

For each tile a 16x16 kernel centred on the tile is compared with the prior
frame at lateral offsets dx = -4..+4 and axial offsets dy = -8..+8 (153
candidates)::

    SAD(dx, dy) = sum over q = 0..15, n = 0..15 of
                  | cur(cy(8i-4+q), cx(8j-4+n)) - prior(cy(8i-4+q+dy), cx(8j-4+n+dx)) |

Note that the clamp applies to the displaced coordinate, as the hardware
reads it. A SAD fits in 16 bits (at most 65,280).

The minimum is the candidate with the smallest SAD. Ties go to the smallest
``|dx| + |dy|``, then to the smaller dy, then to the smaller dx. S0 is the
minimum SAD.

Quarter-sample refinement
~~~~~~~~~~~~~~~~~~~~~~~~~

Along each axis the three SADs around the minimum give a parabola. For the
lateral axis, with Sm = SAD(dx-1, dy) and Sp = SAD(dx+1, dy)::

    num = Sm - Sp
    den = Sm + Sp - 2 * S0          (never negative, since S0 is the minimum)
    qx  = 0                                    if |dx| = 4 or den = 0
    |qx| = 2 if 4|num| >= 3 den, else 1 if 4|num| >= den, else 0
    sign(qx) = sign(num)

This is ``round(2 num / den)`` with halves rounded away from zero, the
position of the vertex in quarter samples. The axial fraction qy is formed
the same way from SAD(dx, dy-1) and SAD(dx, dy+1), and is 0 where
``|dy| = 8``. The tile vector in quarter samples is::

    vx = 4 dx + qx      (-16..+16)
    vy = 4 dy + qy      (-32..+32)

The tile also keeps its weight index ``idx = min(15, S0 >> SAD_SHIFT)``.

Vector median
~~~~~~~~~~~~~

The vector used to warp tile (i, j) is the component-wise median of the nine
vectors of tiles (i', j') with i' in cy-style clamp of i-1..i+1 to 0..R-1 and
j' in the clamp of j-1..j+1 to 0..15. Edge tiles are therefore replicated.
The weight index is the centre tile's own ``idx``.

Warp and blend
~~~~~~~~~~~~~~

With the median vector (mvx, mvy), ``ix = mvx >>> 2`` and ``fx = mvx & 3``
(floor and quarter fraction), and ``iy``, ``fy`` likewise. For each output
sample (y, x) of the tile, with Y = y + iy and X = x + ix::

    A = prior(cy(Y),   cx(X))      B = prior(cy(Y),   cx(X+1))
    C = prior(cy(Y+1), cx(X))      D = prior(cy(Y+1), cx(X+1))
    W = ((4-fy)(4-fx) A + (4-fy) fx B + fy (4-fx) C + fy fx D + 8) >> 4
    a = weight[idx]
    out(y, x) = (a W + (256 - a) cur(y, x) + 128) >> 8

``weight`` is the 16-entry table of 8-bit values in WEIGHT0..3. With BYPASS
set, ``out = cur``, and the prior stream is not read.

Output
~~~~~~

The blended frame leaves on the blend stream in raster order, with the same
beat layout, TUSER on the first beat of the frame and TLAST on the last beat
of each row.

Throughput and schedule
-----------------------

LANES is 16. The engine works in slots of 288 cycles, counted by a phase
``c = 0..287``. Slot s carries:

* the SAD sweep of tile k = s, if s < T = 16R, in cycles 0..271, and
* the warp and blend of tile w = s - 18, if 0 <= w < T, in the 16-cycle gap,
  cycles 272..287.

A frame therefore takes T + 18 slots. The SAD sweep runs the axial offset
outer and the kernel row inner: in cycle c < 272 the offset index is
``a = c / 16`` (dy = a - 8) and the kernel row ``q = c % 16``. The cycle
reads prior row ``cy(8i-4+q+dy)`` across columns 8j-8..8j+15 and current row
``cy(8i-4+q)`` across columns 8j-4..8j+11. After the 16 kernel rows of one
offset the nine accumulators hold the SADs of that offset, which pass to the
minimum tracker.

The warp of tile w = (i, j) needs the median, which needs the vector of tile
(i+1, j+1), index w + 17. That vector is complete early in slot w + 18, so
the warp runs in the gap of slot w + 18. In that gap the sequencer issues the
nine prior reads ``cy(8i + iy + t)``, t = 0..8, at c = 272 + t, and the eight
current reads ``8i + u``, u = 0..7, at c = 273 + u. Output row u is formed
from prior reads u and u+1 and current read u, which arrive in the same
cycle.

For N = 512: 1,042 slots of 288 cycles are 300,096 cycles. The strip fill
before the first tile takes 20 prior rows, 320 beats, and the last tile row
leaves as 128 beats after the last gap. A slot that follows a warp also
waits about three cycles for the reorder write buffer to empty, because the
last blended rows reach it at the end of the gap. A sustained frame
therefore takes about 303,600 cycles from START to its last output beat
against the limit of 310,000 (goal bench_frame_cycles).

Slot start conditions
~~~~~~~~~~~~~~~~~~~~~

A slot starts only when all of these hold, and otherwise the sequencer waits
with c = 0. Internal pipelines never stall. They drain at their own pace, so
waiting happens only between slots.

* SAD of tile (i, j): prior rows up to ``min(N-1, 8i+19)`` and current rows
  up to ``min(N-1, 8i+11)`` are written. BYPASS ignores the prior rows.
* Warp of tile (i, 0) with i >= 2: every beat of tile row i-2 has left on
  the blend stream, since tile row i reuses its eight reorder slots.
* Any warp: the reorder write buffer in the prior strip is empty.

The sequencer judges these conditions in the cycle that issues c = 286 of the
running slot, and in every cycle while it waits. The next slot issues its
c = 0 two cycles after the cycle in which they hold, so slots that do not
wait follow each other every 288 cycles. After a warp the buffer is never
empty at c = 286, because the last two blended rows reach it at c = 286 and
287, and the next slot starts once it has drained.

Strip occupancy
~~~~~~~~~~~~~~~

Occupancy is kept as row pointers. The sequencer holds the lowest live prior
row and the lowest live current row, both 0 at frame start.

* When the gap that holds the warp of tile (i, 15) ends, the lowest live prior
  row becomes ``8i`` and the lowest live current row ``8i + 8`` (for i = 0
  these are 0 and 8). The new values hold from the cycle after the one that
  issues c = 287 of that slot.
* A prior beat of row r may be written when ``r < low + 44``, and a current
  beat when ``r < low + 28``.
* A stream takes no beat past the frame's 16N-th until the frame has ended.
  The pointers are then cleared.

The prior strip's row bound follows the lowest live row two cycles later and
the current strip's one cycle later. This only delays a release.

Frame start and end
~~~~~~~~~~~~~~~~~~~

The core acts on the rising edge of CTRL.START, seen through a previous-value
flop that resets to 1. The edge sets a pending start. A pending start begins
a frame as soon as no frame is running, and only then is START acknowledged,
so a START written during a frame queues exactly one frame. At the end of a
frame with CONTINUOUS set, the next frame begins at once. At every frame
start the core copies the shadow configuration (FRAME_ROWS, SAD_SHIFT,
BYPASS, WEIGHT0..3) if APPLY_PENDING is set or if this is the first frame
after a core reset, and acknowledges APPLY_PENDING. If a START is pending when
a frame with CONTINUOUS set ends, the restart and the pending start begin the
same frame, and START is acknowledged with it. While the AXI4-Lite domain is
in reset (``axil_in_reset``, its ``srst_n`` inverted, a timed crossing), the
core neither takes a rising edge of START nor keeps a pending start, so the
reset cancels a frame queued behind the running one.

Counting from the cycle g in which the core decides to begin a frame, the
start runs as follows:

=====  ======================================================================
Cycle  Event
=====  ======================================================================
g      No frame runs, and a start is pending or a CONTINUOUS frame has just
       ended. The shadow set is copied at the end of g.
g+1    The shadow set is copied again at the end of g+1. ``start_ack`` and
       ``apply_ack`` are high in g+1 and g+2.
g+2    ``frame_start`` for one cycle, ``frame_active`` rises,
       DISCARDED_BEATS reads 0.
g+4    The earliest cycle in which TREADY of either input stream is high.
=====  ======================================================================

The register file clears APPLY_PENDING at the one axil_clk edge that sees
``apply_ack``, at the end of g+1 or of g+2. Because the set is copied at the
end of g and again at the end of g+1, every shadow write that lands before
that clear is copied, and one that lands with it keeps APPLY_PENDING set.

A frame ends when its last slot has ended, the reorder buffer is empty and
every beat of the last tile row has been accepted on the blend stream. The
core then raises DONE, counts FRAME_COUNT, and records FRAME_CYCLES, the
cycles from the frame start to its last output beat.

Streams at a frame start
~~~~~~~~~~~~~~~~~~~~~~~~

At each frame start both input streams discard beats until one carries TUSER,
and DISCARDED_BEATS counts them (it restarts at every frame start). That beat
is beat 0. Within the frame the beat count rules: beat b belongs to row b/16,
TLAST is expected exactly when b % 16 = 15 and TUSER exactly when b = 0. A
mark in the wrong place, or a missing one, sets FRAMING_ERR, and the beat is
stored as counted.

Memories
--------

========================================  =================================  ==========================================
Instance                                  Macro                              Use
========================================  =================================  ==========================================
``u_prior_strip.bank[b].u_sram.u_macro``  sky130_sram_1kbyte_1rw1r_32x256_8  Banks 0..7. 44 prior row slots (words
                                                                             0..175) and 16 output row slots (words
                                                                             176..239).
``u_cur_strip.bank[b].u_sram.u_macro``    sky130_sram_2kbyte_1rw1r_32x512_8  Banks 0 and 1. 28 current row slots
                                                                             (words 0..447).
========================================  =================================  ==========================================

A 32-bit word holds four samples, sample s of the word in bits 8s+7:8s. Word
w of a row holds columns 4w..4w+3.

* Prior strip: row r is in slot ``r % 44``. Word w is in bank ``w % 8`` at
  address ``4 * slot + w / 8``. One read of all eight banks therefore gives 32
  consecutive samples. A prior beat b is words 2b and 2b+1, that is bank pair
  ``b % 4`` (banks 2(b%4) and 2(b%4)+1) at address ``4 * slot + b / 4``.
* Output rows: row y is in output slot ``y % 16``, word w in bank ``w % 8`` at
  address ``176 + 4 * (y % 16) + w / 8``. The eight samples of a tile column j
  in one row are words 2j and 2j+1, bank pair ``j % 4``.
* Current strip: row r is in slot ``r % 28``. Word w is in bank ``w % 2`` at
  address ``16 * slot + w / 2``. A current beat b writes word 2b to bank 0 and
  word 2b+1 to bank 1, both at address ``16 * slot + b``.

Ports of the macros:

* Prior banks, port 1 (read only): SAD and warp reads, one per cycle on all
  eight banks at once. Port 0: prior stream writes, output row writes and
  output row reads, one operation a cycle on one bank pair. Prior writes have
  priority, then the reorder write buffer, then output reads. One command
  register drives the port-0 pins of all eight banks.
* Current banks: a kernel read at tile column j takes the middle words on
  port 1, word 2j from bank 0 and word 2j+1 from bank 1, both at address
  ``16 * slot + j``. Port 0 takes the outer words, 2j+2 from bank 0 at
  ``16 * slot + j + 1`` and 2j-1 from bank 1 at ``16 * slot + j - 1``. The
  column wraps within the slot, so at j = 0 and j = 15 the outer word read is
  one that edge replication replaces. A blend read uses port 1 alone and
  reads words 2j and 2j+1. Stream writes use port 0 in every cycle without a
  kernel read.
* A word is never written on port 0 in the cycle in which port 1 reads it.
  The occupancy rules guarantee this, and assertions in both strips check it
  in simulation.
* With ``test_mode`` high every chip select is held inactive, so that scan
  shifting writes nothing.
* The macros register their inputs on the rising edge and drive read data
  after the falling edge. Read data is captured on the next rising edge. The
  SRAMs have typical Liberty only, so their margins are estimates.

Read pipeline
~~~~~~~~~~~~~

The array path is six cycles from the prior read address register to the
updated sums. Counting from the cycle t in which the sequencer presents a
read request on its outputs:

=====  ======================================================  ==========
Edge   Stage                                                   Valid in
=====  ======================================================  ==========
E0     bank read address registers (prior_strip, cur_strip)    t+1
E1     SRAM captures the address, data after the falling edge  t+2
E2     capture registers beside the read pins                  t+3
E3     window register (word_rotator), kernel register
       (cur_strip)                                             t+4
E4     absolute differences                                    t+5
E5     four partial sums per array row                         t+6
E6     accumulate                                              t+7
=====  ======================================================  ==========

The blend data of a current read is the middle 64 bits of the kernel
register (words 2j and 2j+1), so it is valid at t+4 as well. The warp shares
E0 to E3 and writes output row u to the reorder write buffer seven cycles
after the issue of prior read t = u+1, that is at c = 280 + u of the gap.

Clocks, resets and modes
------------------------

==========  ============  ==========  ==================================
Clock       Port          Period      Domain
==========  ============  ==========  ==================================
clk         ``clk``       12.0 ns     engine, strips, streams
axil_clk    ``axil_clk``  24.0 ns     AXI4-Lite slave and register file
==========  ============  ==========  ==================================

``axil_clk`` is divided from the core clock outside the block and arrives in
phase with it, so every crossing between the two is a timed path. A signal
from clk to axil_clk is held for two core cycles, so exactly one axil_clk
edge sees it. A request from axil_clk to clk is a level.

Resets are ``rst_n`` (core) and ``axil_rst_n`` (AXI4-Lite), active low. Each
enters a ``reset_sync`` that gives two resets for its domain:

* ``arst_n``: asserted asynchronously, released through two flops. Only the
  port handshake flops (TREADY, TVALID, AWREADY, WREADY, ARREADY, BVALID,
  RVALID) use it, so that a port closes at once.
* ``srst_n``: ``arst_n`` passed through two more flops without asynchronous
  clear. Control state, and every flop that launches into the other domain,
  resets synchronously on it. Its assertion is therefore synchronous too, and
  a reset never reaches a crossing flop at an arbitrary time.

No port accepts a transfer while ``srst_n`` of its domain is asserted, that
is during the reset and for four cycles of its own clock after release. Each
reset must be held for at least four cycles of its own clock, and the clock
must run meanwhile, because ``srst_n`` asserts only at a clock edge. Datapath
registers have no reset.

A core reset alone aborts the frame and clears the engine, streams and strip
pointers, and the register file keeps its contents. An AXI4-Lite reset alone
returns the registers to their defaults and cancels a START queued behind
the running frame, and a frame in progress finishes on the configuration it
copied at its start.

Modes are ``func`` and ``shift``. In ``shift`` both ``test_mode`` and
``scan_en`` are 1 and both clocks run at 40 ns (25 MHz). Scan is full, with
eight chains, seven in clk and one in axil_clk, stitched by location. The RTL
ties ``scan_out`` low, and the layout flow swaps the flops for scan flops and
stitches the chains. Clock gates take ``scan_en`` on their test enable,
``test_mode`` bypasses the reset synchronizers (both outputs follow the reset
pin), and it holds every SRAM chip select inactive.

Setup uncertainty is 3% of each period (0.36, 0.72 and 1.2 ns) and hold
uncertainty 50 ps.

Units
-----

===================  =========================================================
Module               Job
===================  =========================================================
``bayadere``         top: ports, reset synchronizers, clock gates, unit wiring
``reset_sync``       reset synchronizer of one domain (arst_n, srst_n)
``clock_gate``       wrapper of sky130_fd_sc_hd__sdlclkp
``sram_256x32``      wrapper of sky130_sram_1kbyte_1rw1r_32x256_8
``sram_512x32``      wrapper of sky130_sram_2kbyte_1rw1r_32x512_8
``prior_strip``      prior stream intake, 8 banks, port-0 arbiter, reorder
                     write buffer, read address and capture registers
``word_rotator``     256 captured bits to the 24-sample window, edge replication
``cur_strip``        current stream intake, 2 banks, kernel and blend reads
``sad_array``        nine ``sad_row`` instances, control alignment
``sad_row``          LANES absolute differences, adder tree, accumulator
``min_tracker``      minimum with the tie rule, refinement, weight index
``vector_median``    three rows of 16 tile vectors, 3x3 median
``warp_blend``       bilinear warp, weight lookup, blend
``out_stream``       output row reads, blend stream master
``sequencer``        START handshake, configuration copy, slot schedule,
                     occupancy, frame status
``axil_regs``        AXI4-Lite slave, register file, interrupt
===================  =========================================================

Cell count
----------

The counts below come from the full synthesis of the complete RTL
(``make synth``) at ss_100C_1v60 with the units kept apart, before scan
insertion, clock tree and repair. The two strips include their SRAM macros.

====================  =======================  ==========  ===========
Unit                  Module                   Plan        Synthesis
====================  =======================  ==========  ===========
Prior strip           ``prior_strip``          3,500       2,836
Word rotator          ``word_rotator``         1,200       985
Current strip         ``cur_strip``            1,500       1,248
SAD array             ``sad_array``            12,000      7,476
Minimum tracker       ``min_tracker``          2,000       1,785
Vector median         ``vector_median``        2,500       3,257
Warp and blend        ``warp_blend``           4,500       4,268
Output stream         ``out_stream``           800         1,200
Sequencer             ``sequencer``            800         2,148
Registers             ``axil_regs``            1,500       929
Top                   ``bayadere``             300         114
Total                                          30,600      26,246
====================  =======================  ==========  ===========

The netlist has 6,830 flops and 0.301 mm2 of standard cells. The total is 14%
under the plan, mostly in the SAD array, and the planned 37,000 also counts
the clock tree, scan and repair cells that the layout adds. LANES stays 16,
because at 8 lanes a tile takes 560 cycles and a 512-row frame 573,440,
against the limit of 310,000.

Floorplan and clocking
----------------------

The floorplan follows the data flow. The eight prior banks stand in two rows
of four, even banks in the south row (R0) and odd banks in the north row
(MX), so that every read port faces the middle band and each rotator word
chooses among the four banks of one row. The current banks sit at the west
and east ends of the middle band, and the array, rotator, tracker, median and
warp fill its centre. The floorplan stage computes the outline and places
macros and pins by query. We derive its main sizes here.

Macros and outline
~~~~~~~~~~~~~~~~~~

==================================  ================  =====  ==========
Macro                               Size (um)         Count  Area (mm2)
==================================  ================  =====  ==========
sky130_sram_1kbyte_1rw1r_32x256_8   479.78 x 397.50   8      1.5257
sky130_sram_2kbyte_1rw1r_32x512_8   683.10 x 416.54   2      0.5691
Total                                                 10     2.0948
==================================  ================  =====  ==========

Every macro keeps a 15 um halo, which adds 30 (w + h) + 900 um2 to it. That
is 0.0272 mm2 for a prior bank and 0.0339 mm2 for a current bank, or
0.286 mm2 in all.

The outline is a rectangle of 1.4:1 whose free area, the core less macros
and halos, is 45% used. We take the placed cell area as the synthesized
cells plus the growth of every flop into its scan equivalent, and add 34%
for the clock tree, the scan enable tree and repair. Taps take one 0.46 um
site in every 28 um of row, 1.6% of the free area, so cells may fill 43.4% of
it.
With the netlist of the cell count above:

=============================================  ==================
Figure                                         Value
=============================================  ==================
Cells and scan growth, 0.301 + 0.043 mm2       0.344 mm2
Placed cells, with 34% for trees and repair    0.461 mm2
Free area, 0.461 / 0.434                       1.063 mm2
Core, 2.095 + 0.286 + 1.063                    3.443 mm2
Core at 1.4:1 (die margins included)           2,199 x 1,566 um
=============================================  ==================

RTL freeze
~~~~~~~~~~

The RTL is frozen from the first full pass, the routed design of the first
whole sign-off run, and the outline with it. Later RTL changes need a reason
from a report, a review or a failing test. The 34% allowance was measured in
that pass: repair against the 0.5 ns slew limit grew the cells by 29% and the
tree by about 4%. The frozen outline is:

=============================================  ==========================
Figure                                         Value
=============================================  ==========================
Die                                            2,207.08 x 1,577.60 um
                                               (1.399:1), 3.4819 mm2
Core                                           2,197.88 x 1,566.72 um,
                                               3.4435 mm2
Macros and 15 um halos                         2.0948 + 0.2851 mm2
Free area                                      1.0635 mm2
Placed cells, routed, without fill             0.477 mm2, 44.9% of the free
                                               area
=============================================  ==========================

The stage computes the same outline from the netlist, so a netlist of the
same area always gives this floorplan.

A row of four prior banks with 30 um gaps and 15 um end halos is
4 x 479.78 + 3 x 30 + 2 x 15 = 2,039.1 um, and the core can be no narrower.
Below 2,060 um of core the gaps shrink to 25 um and the end halos to 10 um
(2,014.1 um) before anything else changes. At 1.4:1 a core 2,039 um wide
holds 2.96 mm2, which the 45% rule gives at 0.19 mm2 of cells and scan
growth. The present 0.344 mm2 therefore leaves the row about 160 um of room,
and the frozen outline has 94.4 um from the core edge to the first bank at each end.

From south to north the core holds the south channel, the south row, the
middle band, the north row and the north channel. The outer channels are at
least 40 um from the core edge to the bank row, which leaves at least 25 um
of rows outside the halo for the prior stream intake, the reorder buffer and
the write ports. Each bank row moves to the nearest placement row that puts
its top edge 0.8 to 1.5 um above a global route cell boundary, so that its
edge pins stay reachable, and the height that the aspect ratio fixes leaves
the rest in the channels. The frozen outline has these heights:

==================================  ===========
Band                                Height (um)
==================================  ===========
South channel                       95.2
South row                           397.5
Middle band, below current banks    86.7
Current banks                       416.5
Middle band, above current banks    127.5
North row                           397.5
North channel                       45.9
Core                                1,566.7
==================================  ===========

Each current bank stands 15 um from its core edge, in a strip that is halo
and carries the pins of that side (port 0's clock, address and controls on
current bank 0, port 1's address and chip select on current bank 1). The
centre of the middle band, between the current banks' halos, is
2,197.9 - 2 x (15 + 683.1 + 15) = 772 um wide at freeze. The 30 um gaps between banks are two halos under a soft blockage and
carry routing only. Each offers about 65 met2 and 32 met4 vertical tracks to
the port-1 address nets on the banks' bottom and right edges, the port-0
controls on their left edges, clock branches, and the write and reorder
buses of the north row.

Pins
~~~~

Signals use met1 to met4, and met5 carries power. The east edge has no pins.

================  ===================================  =====  ==========================================
Edge              Ports                                Pins   Place
================  ===================================  =====  ==========================================
West              ``cur_*``                            68     met3, in the channel below current bank 0
                                                              (503 to 580 um at freeze)
South             ``prior_*``                          68     met2, from 320 um to 10 um west of the
                                                              centre
South             ``blend_*``                          68     met2, from 10 um to 320 um east of the
                                                              centre
North             ``s_axil_*``, ``irq``                107    met2, x = 140 to 700 um
North, west end   ``clk``, ``axil_clk``, ``rst_n``,    22     met2, x = 10 to 130 um
                  ``axil_rst_n``, ``test_mode``,
                  ``scan_en``, ``scan_in[7:0]``,
                  ``scan_out[7:0]``
================  ===================================  =====  ==========================================

All current stream pins face the channel below current bank 0, because the
stream writes both current banks through port 0 on their bottom edges.

The output stream's control registers that ``blend_tready`` reaches within
eight cells (27 in the base revision) are held to an inclusive region in
the south channel beside the blend pins, from 100 um west of the first pin
to 100 um east of the last. Left free, the placer can draw the credit
counter toward the prior strip's ordered reads at the west end, and the
input path then crosses the full centre gap. The 64 data registers stay
free, since their sources lie north of the south row.

Clock tree
~~~~~~~~~~

Both clock pins are at the west end of the north edge, where the chip's clock
spine ends. The farthest sinks are at the east end of the south channel and
the clock pins of banks 6 and 7. The south channel has no placement rows east
of x = 1,900 um, so no flop lands beyond that.

The core tree has a pre-placed trunk on the shortest route to the south-east.
It runs down the west end of the north row, diagonally across the middle
band, through the centre gap of the south row between banks 2 and 4, and east
along the south channel to x = 1,880 um. Each trunk stage is an inverter pair
(clkinv_8 driving clkinv_16) at most 900 um from the next, routed on met3 and
met4 at twice the width and spacing. Sinks are grouped by band into clusters
at most 350 um across, each fed by a clock buffer tap from the nearest trunk
stage, and taps nearer the corner are padded to meet the latest one. The
tree stage rounds the pads down on estimated wires, so the ECO stage pads
again on the routed database any tap whose earliest sink comes more than
0.55 ns ahead of the latest clk sink. Macro clock pins take one leaf level.
The axil_clk tree is delayed at its root to meet the core tree.

The insertion limit of 3.5 ns is the tightest budget. We estimate it from the
frozen floorplan:

============================================================  ================
Item                                                          Estimate
============================================================  ================
Trunk route, pin to the east end of the south channel         3.38 mm
Trunk at 0.52 to 0.79 ns/mm (slow corner)                     1.76 to 2.67 ns
Tap and leaf levels                                           about 0.7 ns
Total with the 5% late derate                                 2.58 to 3.54 ns
============================================================  ================

The upper end exceeds the limit by 0.04 ns, so the trunk must run near the
lower rate, which is why it uses inverter pairs at long steps on the wide
rule. Each 100 um of outline width adds about 0.1 ns. The project's clock
report measures insertion and skew at every tree, macro clock pins included,
against 3.5 ns and 0.6 ns.

SRAM read margin
~~~~~~~~~~~~~~~~

The banks drive read data after the falling edge, and the capture registers
beside the read pins take it at the next rising edge, half a cycle later.

===============================================================  ==========
Item                                                             ns
===============================================================  ==========
Half period                                                      6.00
Setup uncertainty                                                -0.36
Data after the falling edge, 0.48 typical with the 10% derate    -0.53
Wire from the read pins to the capture register                  -0.20
Capture flop setup at the slow corner                            -0.50
Skew between the macro clock pin and the capture flop, at limit  -0.60
Margin                                                           3.81
===============================================================  ==========

The SRAM figure comes from the typical view (1.8 V, 25 C), while the block
runs at 1.60 V and 100 C. The margin lets the read data come about eight
times later than the derated typical figure, but it remains an estimate.

Power
~~~~~

The grid has met1 rails on the rows, met4 straps (1.6 um wide, one pair every
54.4 um) that stop at the macros, and met5 straps (3.2 um wide, one pair every
54.4 um) across the whole die that land on each SRAM's ring. The chip's ring
lies along the west and east edges, so every met5 strap is fed at both ends,
and those points are the sources of the IR analysis. The frozen outline has
29 straps per net.

The static IR limit is 2% of 1.60 V per rail, 32 mV on VDD and as much on
VSS. The SRAMs have no power models, so we take 4 mW per 256x32 bank and
5 mW per 512x32 bank at full rate, 42 mW in all. The cells' power comes from
the activity of the workload run at sign-off. A met5 strap across the
2,207 um die is 19.7 ohm (0.0285 ohm per square, 3.2 um wide). Fed at both
ends and loaded evenly, it drops I R / 8 at its centre, so every mW spread
over 29 straps costs 0.053 mV on met5. The SRAMs' 42 mW cost 2.2 mV there,
and even 300 mW in all would take 16 mV, half the limit. The rest of the
budget is left to the met4 straps, the via stacks and the met1 rails, where
the drop of a dense region concentrates. These are estimates until the IR
analysis of a routed database.

Unit interfaces
---------------

All units run on ``clk`` unless stated. ``rst_n`` of a unit is the
synchronous reset of its domain (``srst_n``) and ``port_rst_n`` the
asynchronous one (``arst_n``). Samples are packed with sample m in bits
8m+7:8m. "Issue" means the cycle t in which the sequencer's registered
request is on its outputs.

sequencer
~~~~~~~~~

=========================  ====  =====================================================
Port                       Dir   Meaning
=========================  ====  =====================================================
``start_level``            in    CTRL.START (axil_clk register, timed crossing)
``axil_in_reset``          in    AXI4-Lite domain in reset (axil_clk, timed crossing)
``continuous``             in    CTRL.CONTINUOUS
``apply_pending``          in    STATUS.APPLY_PENDING
``shd_frame_rows[9:0]``    in    shadow FRAME_ROWS
``shd_sad_shift[3:0]``     in    shadow SAD_SHIFT
``shd_bypass``             in    shadow CTRL.BYPASS
``shd_weights[127:0]``     in    shadow WEIGHT0..3, entry e in bits 8e+7:8e
``start_ack``              out   two-cycle pulse: a pending start has begun a frame
``apply_ack``              out   two-cycle pulse: the shadow set was copied
``done_pulse``             out   two-cycle pulse: a frame ended
``busy``                   out   a frame is running
``frame_count[31:0]``      out   frames ended since core reset
``frame_cycles[31:0]``     out   START-to-last-beat cycles of the last frame
``frame_rows[9:0]``        out   active N
``sad_shift[3:0]``         out   active SAD_SHIFT
``bypass``                 out   active BYPASS
``weights[127:0]``         out   active weight table
``frame_start``            out   one-cycle pulse at a frame start
``frame_active``           out   high from frame start to frame end
``prior_low_row[9:0]``     out   lowest live prior row
``cur_low_row[9:0]``       out   lowest live current row
``prior_rows[9:0]``        in    complete prior rows written this frame
``cur_rows[9:0]``          in    complete current rows written this frame
``rbuf_empty``             in    prior_strip reorder write buffer empty
``rows_sent[9:0]``         in    output rows fully accepted this frame
``prior_discard``          in    prior_strip discard pulse
``cur_discard``            in    cur_strip discard pulse
``prior_framing``          in    prior_strip framing pulse
``cur_framing``            in    cur_strip framing pulse
``discarded_beats[31:0]``  out   beats discarded since the last frame start
``framing_pulse``          out   two-cycle pulse: a framing mark was out of place
``prd_valid``              out   prior read request (SAD or warp)
``prd_slot[5:0]``          out   prior slot (row % 44)
``prd_col[3:0]``           out   tile column j: window over columns 8j-8..8j+15
``krd_valid``              out   current kernel read request
``krd_slot[4:0]``          out   current slot (row % 28)
``krd_col[3:0]``           out   tile column j: kernel over columns 8j-4..8j+11
``brd_valid``              out   current blend read request
``brd_slot[4:0]``          out   current slot
``brd_col[3:0]``           out   tile column j: columns 8j..8j+7
``sad_valid``              out   SAD issue (with prd and krd requests)
``sad_first``              out   kernel row q = 0
``sad_last``               out   kernel row q = 15
``sad_offset[4:0]``        out   offset index a = dy + 8
``med_start``              out   one-cycle pulse at c = 64 of a slot with a warp
``med_row[5:0]``           out   tile row of that warp
``med_col[3:0]``           out   tile column of that warp
``med_vy[6:0]``            in    median vy (for the warp rows)
``wrp_valid``              out   warp prior read issue, t = 0..8
``wrp_t[3:0]``             out   t
``wrp_row[8:0]``           out   first output row 8i of the tile
``wrp_col[3:0]``           out   tile column j
=========================  ====  =====================================================

The slot counter, phase, tile coordinates, row clamps and ``% 44`` and
``% 28`` slots are kept incrementally in the sequencer. ``frame_cycles``
counts from the frame start to the cycle in which ``rows_sent`` reaches N.

prior_strip
~~~~~~~~~~~

=========================  ====  =====================================================
Port                       Dir   Meaning
=========================  ====  =====================================================
``prior_t*``               io    prior stream (tdata[63:0], tvalid, tready, tlast, tuser)
``test_mode``              in    holds every chip select inactive
``frame_start``            in    arm the stream: discard until TUSER
``frame_active``           in    stream may open, low clears the pointers
``frame_rows[9:0]``        in    N
``bypass``                 in    stream stays closed
``low_row[9:0]``           in    lowest live prior row
``rows_written[9:0]``      out   complete rows written this frame
``discard_pulse``          out   a beat was discarded while seeking TUSER
``framing_pulse``          out   a framing mark was out of place
``rd_valid``               in    port-1 read of all banks (issue t)
``rd_slot[5:0]``           in    slot
``rd_col[3:0]``            in    tile column j
``cap_valid``              out   capture registers valid (t+3)
``cap_col[3:0]``           out   j, aligned with the capture registers
``cap_data[255:0]``        out   bank b in bits 32b+31:32b
``rwr_valid``              in    output row write (from warp_blend)
``rwr_row[3:0]``           in    output slot (row % 16)
``rwr_col[3:0]``           in    tile column j
``rwr_data[63:0]``         in    eight blended samples
``rwr_last``               in    last row of tile (i, 15): tile row complete
``rbuf_empty``             out   reorder write buffer empty (8 entries)
``rrows_ready[9:0]``       out   output rows written to the banks this frame
``ord_req``                in    output read request
``ord_row[3:0]``           in    output slot
``ord_beat[3:0]``          in    beat in the row
``ord_grant``              out   request taken this cycle (combinational)
``ord_rvalid``             out   read data valid, three cycles after the grant
``ord_rdata[63:0]``        out   the beat
=========================  ====  =====================================================

Bank b's read address for a window at tile column j is word
``w = 2j - 2 + ((b - (2j - 2)) mod 8)``. A word outside 0..31 reads any
address, since the rotator replaces it. A reorder write waits at most until
the prior stream leaves a cycle free. The buffer never overflows, because the
sequencer starts a warp only with the buffer empty.

Every prior stream input is registered before use. A beat accepted in cycle
a is counted in cycle a+1, and its write command, registered again, is on the
bank pins in cycle a+2. ``rows_written`` counts a row in cycle a+2 after its
last beat, the cycle in which that beat's write is on the pins.
``discard_pulse`` and ``framing_pulse`` also come in cycle a+2. TREADY is a
register, prepared from the beat count, the input register and the row
bound, so that TVALID only selects between two prepared values. The row bound
is the lower of ``low_row + 43`` and ``frame_rows - 1``, registered twice.
``rrows_ready`` adds 8 in the cycle in which the write of the buffer entry
marked ``rwr_last`` is on the pins.

word_rotator
~~~~~~~~~~~~

Takes ``cap_valid``, ``cap_col`` and ``cap_data`` and registers
``win_valid`` and ``win_data[191:0]`` (t+4). Window sample m is column
8j-8+m. Words of even window index come from the even banks (south row) and
odd ones from the odd banks (north row), so the rotator is two four-way
selections. Edge replication follows: at j = 0 samples 0..7 take sample 8
(column 0), at j = 15 samples 16..23 take sample 15 (column 127).

cur_strip
~~~~~~~~~

=========================  ====  =====================================================
Port                       Dir   Meaning
=========================  ====  =====================================================
``cur_t*``                 io    current stream
``test_mode``              in    holds every chip select inactive
``frame_start``            in    arm the stream
``frame_active``           in    stream may open, low clears the pointers
``frame_rows[9:0]``        in    N
``low_row[9:0]``           in    lowest live current row
``rows_written[9:0]``      out   complete rows written this frame
``discard_pulse``          out   a beat was discarded while seeking TUSER
``framing_pulse``          out   a framing mark was out of place
``krd_valid``              in    kernel read (issue t)
``krd_slot[4:0]``          in    slot
``krd_col[3:0]``           in    tile column j
``kern_data[127:0]``       out   columns 8j-4..8j+11, edge-replicated (t+4)
``brd_valid``              in    blend read (issue t)
``brd_slot[4:0]``          in    slot
``brd_col[3:0]``           in    tile column j
``bcur_valid``             out   blend data valid (t+4)
``bcur_data[63:0]``        out   columns 8j..8j+7
=========================  ====  =====================================================

Stream beats go straight into a buffer of two entries. TREADY, a register,
is high only when an entry will be free and the strip has room for the row.
The buffer writes port 0 in every cycle without a kernel read at issue.
Because the sequencer's requests are registered, a request at issue t tells
the strip one cycle ahead that port 0 is taken. A beat accepted in cycle a therefore has its
write on the bank pins in cycle a+2 at the earliest, and later while kernel
reads hold the port. Through the 272 SAD cycles of a slot the stream takes at
most two beats.

``rows_written`` counts a row in the cycle after the write of its beat 15 is
on the pins. The room limit, the lower of ``low_row + 28`` and
``frame_rows``, is registered once. ``discard_pulse`` and ``framing_pulse``
come in the cycle after the beat is accepted. The kernel register is loaded
at E3 from the four captured words, and at j = 0 and j = 15 edge replication
replaces only the outer word on that side. ``bcur_data`` is the middle 64
bits of the kernel register.

sad_array and sad_row
~~~~~~~~~~~~~~~~~~~~~

``sad_array`` takes the sequencer's ``sad_valid``, ``sad_first``,
``sad_last`` and ``sad_offset`` at issue t and carries them on ``clk`` in
step with ``win_data`` and ``kern_data``, which arrive at t+4. Array row r
(dx = r - 4) compares kernel lane n with window sample ``n + 4 + dx``.

=================  ====  =====================================================
``sad_row`` port   Dir   Meaning
=================  ====  =====================================================
``gclk``           in    gated clock of the array
``acc_first``      in    first kernel row at the accumulator (t+6)
``window``         in    LANES window samples, from sample r
``kernel``         in    LANES kernel samples
``sad[15:0]``      out   accumulated SAD
=================  ====  =====================================================

Each ``sad_row`` registers the 16 absolute differences (E4), four partial
sums of four (E5) and accumulates (E6). The accumulator loads the sum when
``acc_first`` is high and adds it otherwise. In cycle t+7 of the last kernel
row, ``sad_out_valid`` is high for one cycle with ``sad_out_offset[4:0]`` and
``sad_out[143:0]`` (array row r in bits 16r+15:16r).

The rows' registers run on ``gclk``. ``sad_array`` drives the gate enable
``clk_en`` from a register that is high in cycles t+4 to t+6 of every issue,
so the gate passes the E4, E5 and E6 edges at the ends of those cycles.

min_tracker
~~~~~~~~~~~

Takes ``sad_out_*`` and the active ``sad_shift``. Offsets arrive in order
a = 0..16 for each tile, 16 cycles apart. Within 40 cycles of offset 16 (15
cycles after its ``sad_out_valid`` as built) it raises ``vec_valid`` for one
cycle with ``vec_vx[5:0]``, ``vec_vy[6:0]`` (two's complement quarter
samples) and ``vec_index[3:0]``. It keeps the
previous offset's nine SADs to find the axial neighbour below the minimum,
and takes the one above from the next offset.

vector_median
~~~~~~~~~~~~~

Writes each ``vec_valid`` in tile order (a counter cleared by
``frame_start``) into three rows of 16 entries, row ``(k / 16) % 3``. On
``med_start`` with ``med_row`` and ``med_col`` it reads the nine clamped
neighbours (``frame_rows`` gives R) and within 32 cycles holds ``med_vx``,
``med_vy`` and ``med_index`` (the centre tile's index) stable until the next
``med_start``.

warp_blend
~~~~~~~~~~

Takes ``wrp_valid``, ``wrp_t``, ``wrp_row`` and ``wrp_col`` at issue t. In
the cycle after the t = 0 issue it latches ``wrp_row``, ``wrp_col``, the
median vector and the weight index, which must hold then. It meets
``win_data`` (prior read t) and ``bcur_data`` (current read t-1) four cycles
after issue, keeps the previous window, and for t = 1..8 forms output row
u = t-1. Seven cycles after the issue of read t it writes row u to
prior_strip on ``rwr_valid`` with ``rwr_row = (8i + u) % 16``,
``rwr_col = j``, ``rwr_data`` and ``rwr_last`` (j = 15 and u = 7). With
``bypass`` it forces a = 0 and W = 0. Its ``bcur_valid`` input is not used.

The datapath registers run on a gated clock. ``warp_blend`` drives the gate
enable ``clk_en`` from a register that is high from the cycle after the
t = 0 issue to six cycles after the t = 8 issue.

out_stream
~~~~~~~~~~

Emits output rows in order once they are in the banks. prior_strip adds 8
to ``rrows_ready`` when it writes a buffer entry marked ``rwr_last``, since
tiles are written in order. ``out_stream`` requests beats on ``ord_*``,
keeps at most four beats in flight or buffered, and drives ``blend_t*`` from
registers with TUSER on beat 0 of row 0 and TLAST on beat 15 of each row.
``rows_sent`` counts rows whose last beat was accepted. The comparison of the
next row with ``rrows_ready`` is registered, so a new tile row in the banks
is seen one cycle late.

Besides ``rrows_ready``, ``rows_sent``, ``ord_*`` and ``blend_t*`` it takes
``frame_start`` and ``frame_active``. A frame start, or ``frame_active``
low, clears the row and beat counters and ``rows_sent``.

axil_regs
~~~~~~~~~

AXI4-Lite slave on ``axil_clk`` with a 12-bit address and 32-bit data. It
holds CTRL, IRQ_ENABLE and the shadow configuration, sets DONE and
FRAMING_ERR from the core's two-cycle pulses, reads the core's counters, and
drives ``irq``. The register map and every access rule are in the interface
document.

A write takes effect once, when both slots are full and no response is
pending. The response-pending flop resets on ``srst_n`` with the slots,
because BVALID clears on ``arst_n`` two edges earlier and can no longer end
the write.

ECO revision: 8-beat prior bursts
---------------------------------

Once the frame DMA reads the prior frame in 8-beat bursts, prior TREADY may
fall only between bursts and rises only when the strip has room for eight
beats. The base revision already meets both rules, since it counts room in
whole rows and TREADY falls only after beat 15 of a row. The ECO revision
therefore counts room in bursts. The two halves of a prior row slot, beats
0..7 (columns 0..63) and beats 8..15 (columns 64..127), are released
separately, each when the last tile that reads it retires. The change lies
in the prior strip's write control and in the sequencer's occupancy
pointers, which drive the bank write ports beside the macros, and in the
port-1 enables of four banks.

Release of the left half
~~~~~~~~~~~~~~~~~~~~~~~~

A tile of column j reads the 32 samples from column 8j-8, so columns 0..63
are read by tile columns 0..8 only (tile 8 reads columns 56..87). The
window of tile 14 also takes words 0 and 1 of its rows, that of tile 15
words 0..3 and that of tile 0 words 30 and 31, past the frame edges. The
rotator replaces those samples by edge replication and never uses them.
Rows below 8i are read by the warps of tile row i and by the SADs of tile
row i+1. The warp of (i, 8) runs in the gap of slot 16i+26, in which the SAD
of (i+1, 10) runs, so when that gap ends no tile left reads columns 0..63 of
rows below 8i.

* When the gap that holds the warp of (i, 8) ends, the lowest live left row
  becomes ``8i``. It is held as the tile row i (``prior_left_tile_row``) and
  is 0 at frame start and after a core reset.
* The lowest live row of the base revision, now the right half's, still
  moves at the gap of (i, 15).
* A prior beat b of row r may be written when ``r < left + 44`` for
  b % 16 < 8, and when ``r < low + 44`` for b % 16 >= 8. The left pointer is
  never below the right one, so the halves of a slot are overwritten in row
  order.
* Row 8i+36 can then take its beats 0..7 while the warps of (i, 14) and
  (i, 15) still read row 8i-8 in the same slot, and a write and a read of
  one word could meet in a cycle. The banks that would read words past the
  right frame edge (banks 0 and 1 for tile 14, banks 0..3 for tile 15) are
  therefore not enabled on port 1, so port 0 still never writes the word
  that port 1 reads.

Beat counter and TREADY
~~~~~~~~~~~~~~~~~~~~~~~

The strip's beat counter ``wr_beat`` counts the beats of a row. Its bit 3
selects the half, and so the bound, and bits 2..0 count the beats of a
burst. TREADY for the next cycle is decided for the position of the next
beat, the count plus the beat in the input register and the beat taken now,
as in the base revision. The room of a burst is judged at its first beat,
and both bounds only grow within a frame, so TREADY falls only after the
eighth beat of a burst. The left bound follows the left pointer one cycle
later and the right bound the lowest live row two cycles later.

With the stream waiting at beat 0 of row r = 8i + 36, the first row that
the new left pointer admits, TREADY rises in the third cycle after the one
that issues c = 287 of the slot whose gap holds the warp of (i, 8). With
the stream waiting at beat 8, TREADY rises in the fourth cycle after the
one that issues c = 287 of the gap of (i, 15), as in the base revision.

Port behaviour
~~~~~~~~~~~~~~

================================  ======================================  ======================================
Case                              Base revision                           ECO revision
================================  ======================================  ======================================
Frame start                       TREADY rises at g+4 and both bounds     The same. Both bounds are
                                  are ``min(43, N-1)``.                   ``min(43, N-1)``.
Strip full at a tile row          TREADY falls after beat 15 of row       TREADY falls after beat 15 of row
                                  ``8i + 35`` and rises four cycles       ``8i + 35``, rises three cycles after the
                                  after the gap of (i, 15).               gap of (i, 8) for beats 0..7 of row
                                                                          ``8i + 36``, falls after its beat 7
                                                                          and rises four cycles after the gap of
                                                                          (i, 15).
The 16N-th beat                   TREADY falls after it until the frame   The same. Beat 16N-1 ends a burst.
                                  has ended.
BYPASS                            Closed for the whole frame.             The same.
Core reset (``rst_n``)            TREADY falls at once, at any beat.      The same, so a burst can be cut. The
                                                                          DMA starts over with a whole frame.
Register reset (``axil_rst_n``)   No effect on the prior stream.          The same.
================================  ======================================  ======================================

Each tile row therefore takes beats 0..7 of one row about seven slots
earlier than the base revision, and the stream pauses once in the middle of
that row. "Cycles after the gap" counts from the cycle that issues c = 287. Throughput is unchanged, since the SAD start conditions still wait
for whole rows.

Size
~~~~

The ECO adds 17 flip-flops (the six-bit left pointer and its release flag in
the sequencer, the ten-bit left bound in the prior strip), a six-bit adder,
a ten-bit comparison and minimum for the left bound, two ten-bit comparisons
of the row count with it, the burst select and the port-1 enables of banks
0..3, about 100 cells against the limit of 150. The new flip-flops join the prior strip's and the sequencer's
existing clock leaves and the nearest scan chain.

Fast revision: 100 MHz grade
----------------------------

The fast revision runs the ECO revision's function at 100 MHz for a higher
frame rate. It is the same at the ports cycle for cycle, the 8-beat prior
burst rule included, and it fits the outline, pins and macro places of the
base revision, so that chip integration can swap the views. Its sources are
the ECO revision's with the patches in ``fast/`` applied after those in
``eco/``. No unit gains a cycle of latency, so the schedule above holds as
it stands, and a 512-row frame still takes 303,628 cycles, 3.04 ms at
100 MHz, or about 329 frames a second.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

==========  ==========  ==================  ====================
Clock       Period      Setup uncertainty   Mode
==========  ==========  ==================  ====================
clk         10.0 ns     0.30 ns             func
axil_clk    20.0 ns     0.60 ns             func
both        40.0 ns     1.2 ns              shift
==========  ==========  ==================  ====================

``axil_clk`` stays half the core clock and in phase with it, and hold
uncertainty stays 50 ps. The outside delays are those of the base
revision, since the neighbours' delays do not shrink with this block's
clock. The time left inside the block is the period less the outside delay
and the setup uncertainty:

=================================  ==============  ===========
Ports                              Outside delay   Inside
=================================  ==============  ===========
``cur_*`` (west)                   4.8 ns          4.9 ns
``prior_*``, ``blend_*`` (south)   6.0 ns          3.7 ns
``s_axil_*``, ``irq`` (north)      10.8 ns         8.6 ns
scan and test ports                6.0 ns          3.7 ns
every port in shift                12.0 ns         26.8 ns
=================================  ==============  ===========

Paths that the port decides late are restructured without a cycle more:
the register's next values for both port values are prepared a cycle
ahead, and the port only selects between them, as prior TREADY already
did in the base revision.

RTL changes
~~~~~~~~~~~

Each change came from a placed path report at 10 ns (run T1 and the
trials after it). Units not listed are unchanged.

=================  ====================================================  =====================
Unit               Change and the path it serves                         Registers
=================  ====================================================  =====================
``sad_row``        Partial sums: two carry-save stages and a 10-bit      kept
                   parallel-prefix adder, where a ripple of six full
                   adders set the array's margin. Accumulate: the four
                   partial sums are reduced first and the accumulator
                   enters the last carry-save stage, ahead of a 16-bit
                   prefix adder. The prefix levels carry a keep
                   attribute, since synthesis otherwise folds them back
                   into ripple chains.
``out_stream``     Every register that ``blend_tready`` steers has both  ``rows_sent`` becomes
                   next values prepared. The row count is split into a   ``row_ended``,
                   flag beside the port and a count with its increment   ``rows_counted`` and
                   held ready.                                           its increment
``prior_strip``    Both prior TREADY values are prepared and TVALID      kept
                   drives the select. The output-row read selects with
                   a NAND at each bank and a NAND of four at the
                   register.
``cur_strip``      The store decision and both TREADY values are         kept
                   prepared, and the room comparisons are prefix trees.
``warp_blend``     The tile weight is held as radix-4 Booth digits,      ``weight`` and
                   recoded ahead of the 16:1 weight select, and the      ``frac_y`` replaced
                   vertical fraction is held decoded. Both come in       by their coded
                   copies by fan-out.                                    copies
``vector_median``  The read row and column of the next step are          ``read_row`` and
                   registered a step ahead.                              ``read_col`` added
``sequencer``      The 32-bit counters use prefix incrementers, and the  kept
                   START copy enable is prepared for both values of
                   ``start_level``.
=================  ====================================================  =====================

Where every register is kept, its next state is the ECO revision's. The
output stream, the warp and the vector median change registers, so the
locked testbench, every run of it at 10 ns, shows the fast sources equal to
the ECO revision's at the ports.

Placement
~~~~~~~~~

The floorplan stage reads the die, rows, tracks, macros, gap blockages and
pins from the base revision's floorplan instead of sizing them again. Three
placement rules are added, each found by query:

* A register whose data input comes straight from one bank's read pins is
  held to a band of four rows beside those pins, at most 35% full, since the
  read has half a cycle. This covers the port-1 captures of all eight prior
  banks and both ports of the current banks, 384 registers in 12 bands.
* A register that drives a south or west output port, directly or through
  one buffer, is held to a band along the die edge beside its pins, three
  times as wide as the pins. The outside budgets are fixed, and a register in
  the middle band would spend them on a bank row crossing.
* The 46 um north channel has a soft blockage, like the bank gaps, since the
  placer filled it and global routing overflowed there. A net that reaches
  the inputs of several banks gets a buffer beside each macro pin, so that
  its long met4 wire ends at cells that the router's antenna repair can
  reach.

The output-row read register (``ord_rdata``) selects among the four banks
of a row, and is left to the placer. Bands at the centre of each row's read
pins were tried. The south band crowded the south channel, and the north
band, in the north channel, left the farthest banks 0.78 ns short. Without a
band, and with the NAND select above, the read met its half cycle.

Clock tree
~~~~~~~~~~

The tree keeps the base revision's structure: the trunk from the northwest
corner, taps by band and padding to the latest tap. In the base revision the
trunk and ribs carry a rule of twice the width and spacing on met3 and met4,
and the router treats a net with such a rule like a signal net, so 15% of
their wire ran on met1 and met2, in runs of up to 479 um. At 10 ns the
latest sinks, at the east end of the middle band, then came 0.27 ns over the
insertion limit. The fast revision's tree stage takes the rule off the
trunk and ribs once they are built, and they route on met3 and met4 at
single width, with 2.4% of their wire on met1 and met2, almost all of it pin
access. The wide rule is given up for this.

On the routed database the ECO stage brings the latest sinks under the limit.
A rib stage whose input wire runs over 1.2 mm with more than 0.4 ns of slew
moves to the middle of its way, and each tap whose latest sink comes over
3.38 ns on the stage's own extraction loses the pad ahead of it, or the root
buffer of the tree below it, or takes its clock one fanout stage earlier,
where the trunk stage's fanout stages stand together. Gate copies keep their
root buffer. The target lies 0.12 ns under the limit, since sign-off's
extraction reads the insertion about 0.1 ns later than the flow's.

Current in the trunk and ribs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk and ribs run at single width, 0.30 um on met3 and met4, and each
stage reaches them through met1 and met2 at 0.14 um at its pins. The
technology LEF limits the RMS current density at a junction temperature of
90 C to 6.1 mA/um on met1 and met2 and to 14.9 mA/um on met3 and met4. The
sign-off does not judge current density, so ``make fast-clock-current``
computes it for every wire segment of the trunk and rib nets and fails if
any segment is over its limit.

Each edge of the clock moves the charge C V through a segment, where C is
the wire and pin capacitance behind the segment. At the driver this is the
whole net. We take each edge as a constant current C V / t over the
driver's 20-80% slew t, so the mean square over one period 1/f is
f (C V)^2 (1/t_rise + 1/t_fall), and::

    I_rms = C V sqrt(f (1/t_rise + 1/t_fall)) = C V sqrt(2 f / t)   for t_rise = t_fall = t

The check uses these values:

* C from the extraction at maximum capacitance at every corner, because
  the charge grows with it, with the pins' Liberty capacitance at each
  corner. The wire capacitance of a net is shared among its segments in
  proportion to their capacitance by the technology LEF.
* t is the timer's slew at the driver pin on those wires. This is the
  shortest edge on the net, and a ramp's full edge is about 1/0.6 of its
  20-80% slew, so the pulse is taken short and the current high.
* V is 1.60 V at ss_100C_1v60, 1.80 V at tt_025C_1v80 and 1.95 V at
  ff_n40C_1v95 and ff_100C_1v95, and f is the constraints' 100 MHz. The
  fast corner is also taken at 100 C, nearest the limit's 90 C, because a
  large load rises faster there than at -40 C.

To check the pulse, the worst stages were simulated at transistor level
with the kit's models (``scripts/clock_current_spice.py`` on the same
layout), each clkinv_16 driving its extracted net and its sinks from the
timer's input slews. For ``clock_rib_81_b`` at ff_n40C_1v95 the driver's
current peaks at 3.3 mA on the rising and 4.1 mA on the falling edge,
against C V / t of 3.9 and 4.2 mA, so the charge does flow over about one
slew. The simulated RMS current is 0.58 mA against 0.75 mA from the
formula. For this stage and ``clock_trunk_0_b``, at ss_100C_1v60 and
ff_n40C_1v95, the formula is 17% to 29% above the simulation, so the
margins below are lower bounds.

The worst segments are the 0.14 um pin access at the clkinv_16 outputs.
The figures below are from the fast layout of run W2 (commit 5ec884c) in
build/fast/pnr, with ss for ss_100C_1v60 and ff for ff_n40C_1v95. The
margin is the share of the limit that is left.

=====  ======  =====================  ==========  ======  =============  =====  ========  =======
Kind   Corner  Net                    Layer (um)  C (pF)  Slew r/f (ns)  I_rms  Density   Margin
                                                                         (mA)   (mA/um)
=====  ======  =====================  ==========  ======  =============  =====  ========  =======
Trunk  ss      ``clock_trunk_0_net``  met2, 0.14  0.318   0.313 / 0.326  0.402  2.87      53%
Trunk  ff      ``clock_trunk_0_net``  met2, 0.14  0.317   0.161 / 0.145  0.707  5.05      17%
Rib    ss      ``clock_rib_81_net``   met2, 0.14  0.362   0.358 / 0.388  0.425  3.04      50%
Rib    ff      ``clock_rib_81_net``   met2, 0.14  0.362   0.181 / 0.170  0.753  5.38      12%
=====  ======  =====================  ==========  ======  =============  =====  ========  =======

At ff_100C_1v95 the rib rises faster and falls slower, and its pin access
keeps 13%. On met3 and met4 the worst segment is on the same rib, 0.75 mA
at ff in 0.30 um of met3 (2.51 mA/um), which leaves 83% of the limit. At
the simulated current the rib's pin access at ff keeps about 32%.

The LEF gives the vias an average limit only. Held to it with the
rectified average 2 C V f, without credit for the current's reversal, a
cut carries at most 0.14 mA, which leaves 51% of the via1 limit of
0.29 mA.

The check does not cover the cells' own li1 and the pin shapes inside
them, the axil_clk tree, the trees below the taps, or the shift mode,
whose 25 MHz gives half the RMS current of the functional mode.

SRAM read margin at 10 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================================  ============  ============
Item                                                   Capture (ns)  ord_rdata (ns)
=====================================================  ============  ============
Half period                                            5.00          5.00
Setup uncertainty                                      -0.30         -0.30
Data after the falling edge, with the 10% derate       -0.53         -0.53
Select gates, NAND2 and NAND4 at the slow corner       0             -0.45
Wire from the read pins to the register                -0.20         -1.50
Capture flop setup at the slow corner                  -0.50         -0.50
Skew between macro clock pin and flop, at limit        -0.60         -0.60
Margin                                                 2.87          1.12
=====================================================  ============  ============

The wire of the output-row read runs from the farthest bank of a row to
the register, about 1,000 um with repeaters at 0.15 ns per 100 um. Both
margins are estimates, since the SRAMs have typical views only. The sign-off
run's figures for every read port are in its run record.

Area
~~~~

The outline is fixed, so the faster logic and its repair must fit under the
specification's ceiling of 50% of the free area, 1.0635 mm2 of core less
macros and halos. The base revision's final layout used 44.6%, which leaves
0.057 mm2.

=================================================  ===========
Item                                               mm2
=================================================  ===========
Synthesis at 12 ns (ECO revision)                  0.303
Synthesis at 10 ns, unchanged RTL                  0.309
Synthesis at 10 ns, fast RTL                       0.327
Ceiling, 50% of the free area                      0.532
=================================================  ===========

Scan, taps, the trees and repair grow the synthesized cells by 59% here
(0.327 to 0.521 mm2 in run W2), against 57% in the base revision, so the
final layout uses 49.0% of the free area, just under the ceiling.

Spare revision: spare cells
---------------------------

The product revision is the ECO revision's function at 83.33 MHz. Its
released layout holds no spare cells, so any fix after its base layers are
made needs a full respin. The spare revision (``bayadere_spare``) lays the
same netlist out afresh with islands of spare cells, so that a later fix
can be made in the metal layers alone. Its RTL and synthesis are the ECO
revision's, unchanged, and its placed and routed netlists are proved equal
to the ECO revision's RTL with the spares present.

The layout keeps the base revision's outline, rows, macros, pins, grid and
the place of its clock trunk. The base flow strung repair buffers along nets
of this netlist that detoured through the outer bank gaps (runs A1 and A2),
so the stages up to placement are the fast revision's: a soft blockage over
the north channel, the capture and port-register bands, and a buffer at each
macro input shared by several banks. The islands are placed in a step of
their own at the end of placement, on the legal placement. The trunk and
ribs route without the wide rule, as in the fast revision, since with it the
router took them down to met1 and met2 and clk insertion came to 3.556 ns
(run A4). Routing and finish are the base revision's, but the route stage
holds back 40% of the capacity at the centre gap's south mouth for the
first detailed route, set after the repair on global routes, and keeps nets
over 1 mm from the repair on routed wires. The ECO stage is the fast
revision's, with its pad sizing, late taps and rib moves, and with four
settings of the spare layout: signal nets routed to over twice the half
perimeter of their pins and over 800 um are routed again, a rib net with
over 1.5 mm of wire to several stages gets a twin stage, slew repair keeps a
10% capacitance margin, and combinational cells with over 0.3 ns of setup
slack are sized down until 8,000 um2 are saved, which keeps the layout
under its 50% utilization ceiling.

Island
~~~~~~

Every island holds the same 23 cells. Every input is tied low by the
island's tie cell and every output is left open, so the spares change no
function.

======================================  =====  ==============================================
Cells                                   Count  Purpose
======================================  =====  ==============================================
``sdfxtp_1``                            2      a register bit or a pipeline stage, on a
                                               scan chain like every other flop
``nand2_2``, ``nor2_2``, ``and2_2``,    1, 2,  gates for the new logic at 2x drive, so that
``or2_2``                               2, 1   a change net of a few hundred um keeps the
                                               0.5 ns slew limit
``nor2b_2``, ``and2b_2``                1, 1   a gate with one inverted input, which zeroes
                                               or enables a bit in one cell
``inv_2``                               2      polarity
``mux2_2``, ``xor2_2``                  1, 1   a register's hold or load, a compare
``a21oi_2``, ``o21ai_2``, ``a22o_2``    1, 1,  complex gates that a mapping restricted to
                                        1      the island's cells takes for enables and
                                               read selects
``buf_4``                               2      repeaters on change nets of several hundred um
``dlygate4sd3_1``                       1      hold repair on a changed path
``diode_2``                             2      antenna repair on a changed net
``conb_1``                              1      the tie of every spare input
======================================  =====  ==============================================

A change adds no cell and resizes none, so its long nets must be driven
by the spares as they stand. A 1x gate or flop reaches about 2 ns of slew
on the 130 to 155 fF of an 800 um net, and a ``buf_1`` hop of 270 um about
0.9 ns. Two ``buf_4`` per island and 2x gates keep such a net under the
limit with a repeater every island or two.

The spare flops are clocked from the ungated tree of their region's clock,
``axil_clk`` in the islands whose nearest register is an ``axil_clk`` one
(beside the register file) and ``clk`` elsewhere. Their D is tied low and
SCE comes from the scan enable of their chain neighbour. Each goes between
two neighbours of a chain of its clock, where it lengthens the chain least,
and never after the last flop, so that every scan output still shows a real
register. The ``clk`` spare flops are shared out to the seven strips from
west to east so that the chains stay within one flop of each other. The
combinational spares and the tie cells are dont_touch, so that repair
neither removes nor resizes them. The flops are left free, because the tree
builder refuses a dont_touch sink. All spares are placed locked.

Places and spacing
~~~~~~~~~~~~~~~~~~

A fix joins the logic near the registers it changes, and its wires from an
island to them must stay short. Control registers (enables, state,
counters and configuration) are where functional fixes land, so they are
held closer to an island than datapath registers:

* Control registers, every flop of ``u_axil_regs``, ``u_axil_reset`` and
  ``u_sequencer``, and those of ``u_vector_median``, ``u_warp_blend``,
  ``u_prior_strip`` and ``u_cur_strip`` other than their data storage
  (``entry``, ``ring_vx``, ``ring_vy``, ``across_new``, ``across_prev``,
  ``difference``, ``current_1``, ``current_2``, ``rwr_data``, ``stage_t``,
  ``buffer_data``, ``bank``, ``cmd_data``, ``in_data``, ``ord_rdata``,
  ``fifo_data``, ``kern_data``, ``p0_capture``, ``p0_wdata``,
  ``p1_capture``), lie within 100 um of an island centre.
* Every other register lies within 150 um.

100 um of wire is about 20 fF, which a 2x gate drives with a few loads at
under 0.3 ns at ss_100C_1v60. The islands are chosen from the registers'
places in the legal placement, since the placement steps after global
placement moved registers by up to 225 um (run A3). Candidate centres lie
every 10 um along every fourth row whose neighbours reach 20 um either side,
and a greedy cover takes the centre that reaches the most registers not yet
within their spacing less 5 um, until none is left, then drops any island
whose registers all lie within reach of others. The median's output
registers take the first planned change, which needs about 20 two-input
gates beside them, so six islands stand within 100 um of them. The cells of
an island take sites in three neighbouring rows, clear of the taps, with an
empty site on either side of the tie cell, and the placement is legalized
around them. Where those sites are taken the island moves along its rows by
up to 60 um, so the cover is measured again from the islands' real centres,
and registers that it no longer reaches within their spacing get further
islands from the same candidates.

In the spare revision's layout (run A6) the islands lie as follows. The
floorplan check measures the spacing from each register to the nearest
island centre.

======================================  =======  =========
Region                                  Islands  Registers
======================================  =======  =========
North channel                           0        1
North row, west and east ends           3        418
Middle band, above the current banks    9        1,630
Centre of the middle band               18       2,441
Middle band, below the current banks    11       957
South row, west end                     4        272
South channel                           10       1,128
======================================  =======  =========

Of the 55 islands, 36 serve control registers at 100 um and 19 the rest at
150 um, and four, beside the register file, clock their flops from
``axil_clk``. The farthest control register lies 96.0 um from its nearest
island and the farthest other register 147.7 um.

Size and utilization
~~~~~~~~~~~~~~~~~~~~

The 55 islands hold 1,265 cells, 2.94% of the 43,022 placed cells, with an
area of 0.0114 mm2, or 1.1 points of the free area. The layout uses 47.0% of
the free area against the ceiling of 50%. That is 2.3 points over the ECO
revision's 44.7%, since the fast revision's stages add the macro input
buffers and the band-held registers' repair to the islands. The 110 spare
flops lengthen the chains to 253 (``axil_clk``) and 957 or 958 flops
(``clk``).

On extracted wires with the spare flops and the SRAM clock pins among the
sinks (run A6), clk insertion is 3.346 ns with 0.396 ns of skew at
ss_100C_1v60, 1.894 / 0.242 ns at tt_025C_1v80 and 1.273 / 0.164 ns at
ff_n40C_1v95. ``axil_clk`` insertion is 3.173 ns with 0.029 ns of skew at
ss_100C_1v60.

Metal revision: MOTION_OFF
--------------------------

Function
~~~~~~~~

The metal revision has the ECO revision's function with one more register
bit, CTRL bit 4 (``MOTION_OFF``). When the core's copy of the bit is 1, the
median vector of every tile is zero. This holds for the warp and for the
sequencer's prior reads, which become ``cy(8i + t)``, t = 0..8. The prior
frame is therefore blended unwarped::

    out(y, x) = (alpha * prior(y, x) + (256 - alpha) * cur(y, x) + 128) >> 8

Here ``alpha = weight[index]`` of the tile, as in the normal frame. The motion
search, the median's ring and candidate test and the weight lookup by minimum
SAD all run as before, so the schedule, the slot count and the cycle timing
of every port are unchanged. With BYPASS set as well the output is the
current frame, as with BYPASS alone.

The bit belongs to the shadow set. It is written with BYPASS and CONTINUOUS
and copied into the core with BYPASS, so a write takes effect at the next
frame start that copies the set, never in a running frame. The access rules
are in the interface document. MOTION_OFF exists in the metal revision
(``bayadere_metal``) alone, and CTRL bit 4 reads 0 in the other revisions.

Registers
~~~~~~~~~

=================================  ========  ====================  ==========================================
Register                           Clock     Reset                 Next state
=================================  ========  ====================  ==========================================
``u_axil_regs.shd_motion_off``     axil_clk  0, on ``srst_n`` of   ``write_data[4]`` at a CTRL write with
                                             the AXI4-Lite domain  byte strobe 0 that is not refused, else
                                                                   held
``u_sequencer.motion_off``         clk       0, on ``srst_n`` of   ``shd_motion_off`` at ``copy_now``, else
                                             the core domain       held
``u_vector_median.med_vx[5:0]``,   clk       none                  0 while ``motion_off`` is 1, else as in
``u_vector_median.med_vy[6:0]``                                    the ECO revision
=================================  ========  ====================  ==========================================

The path from ``shd_motion_off`` to ``motion_off`` crosses from axil_clk to
clk like the rest of the shadow set, as a timed path between the two
in-phase clocks. ``motion_off`` is loaded at both edges of the two-cycle
apply acknowledge, as ``bypass`` is. The top ports and every other register
are those of the ECO revision.

Gate-level change
~~~~~~~~~~~~~~~~~

The change is made in the metal layers from the spare cells of the spare
revision, by a scripted stage on its routed design. The new logic is
written as a small module between nets of the spare netlist and mapped for
area onto the island cell types alone. It joins the existing registers at
their data inputs, and no fan-in cone is copied:

* ``shd_motion_off`` is a spare ``axil_clk`` flop beside the register file.
  Its next state selects ``write_data[4]`` with the existing enable of
  CONTINUOUS and BYPASS, and the register file's synchronous reset clears it
  (a MUX2 and an AND2B).
* ``motion_off`` is a spare ``clk`` flop, loaded like ``bypass`` from the
  existing hold and load terms of the configuration copy (an A22O).
* The read-back ORs ``shd_motion_off`` into the next state of
  ``s_axil_rdata[4]`` when a read takes index 1. The low address bits come
  from the port buffers, since the register file's own decode of them is
  driven by weak cells.
* Each of the 13 median flops (``med_vx[5:0]``, ``med_vy[6:0]``) gets one
  gate at its data input, ``D_new = D_old & ~motion_off`` (an AND2B or
  NOR2B, an AND2 with an inverted copy, or a MUX2 with its A1 on the tie).
* BUF_4 spares repeat the long nets between the register file, the copy and
  the median registers.

Each gate takes the free spare of its type, or of another form of its
function, where the wires it joins grow least. The stage then cuts the used
inputs from their tie nets, destroys the wiring of every net whose pins
changed, holds every other wire as special wiring, routes the changed nets
on met1 to met4 with the router's diode insertion off, and splices their
wiring back. Before sign-off it compares every component and every
unchanged net's wiring with the spare revision's DEF, and it reads slew on
the changed nets from extracted wires.

The two spare flops take the registers' names, which sign-off's
equivalence needs to pair them. Their master, place and clock leaf stay,
and the frozen comparison lists them as its only exceptions.

In the metal revision's layout (run MC3) the change uses 39 spares: 2
flops, 5 AND2B, 2 NOR2B, 5 AND2, 3 MUX2, 1 A22O, 4 OR2, 2 NAND2, 1 NOR2, 3
inverters and 11 BUF_4 repeaters, and 1,226 spares are left. It changes
74 nets with 6,639 um of wire. The masks that differ from the spare
revision's GDS are mcon, met1, via, met2, via2, met3, via3 and met4. Every
base layer, li1, via4 and met5 are unchanged. Fourteen pins on four nets
stay over the stage's target of 0.4 ns, the worst 0.471 ns on a repeater hop
of 436 um between the register file and the median registers, where no
island lies nearer on the way. Every pin is under the limit of 0.5 ns.

The metal RTL synthesized on its own (``make metal-synth``) has 6,849
registers, two more than the ECO revision's 6,847. Its cell count, 26,474
against 26,595, differs by more than the change, because a fresh synthesis
maps the whole design again and is no measure of the metal change.

Low-power revision: clock gating
--------------------------------

The low-power revision (level ``bayadere_lp``) is the metal revision's
function, RTL unchanged, laid out afresh with register-level clock gates
and a clock tree built for them. Its goal is the standard cells' power on
the locked workload at 12 ns, ``logic_power_mw = power_mw -
macro_power_mw``, at most 56.0 mW, 0.8 times the metal revision's 70.0 mW.
Macro power rests on the SRAMs' typical views and the fixed figures of the
Power section, so it is reported and left out of the goal. Every other
limit is the base revision's, and the layout keeps the spare revision's
outline, macros, pins, grid and island rules.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The metal revision's sign-off power (run MC5) splits as below by unit and
by class. About 6,800 flops see every clock edge, and the two unit gates
(SAD array and warp) are open in most cycles or cover few registers. An
idle ``sdfxtp_1`` costs 3.3 uW, which is most of the 24.6 mW of flop power,
and the tree spends 25.7 mW on driving those clock pins. Most flops load
rarely: the median's tile vectors once a tile, the stream buffers a few
beats in a hundred cycles, the tracker's SAD rows once a row of
candidates. The figures of the low-power revision are those of run LP28
(release 1.3.1 with shared ribs) from the same workload, and those of the
metal revision are run MC8's, equal to MC5's.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock, metal
     - Clock, lp
     - Sequential, metal
     - Sequential, lp
     - Combinational, metal
     - Combinational, lp
   * - clock tree
     - 25.705
     - 16.842
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - ``u_sad_array``
     - 0.000
     - 0.000
     - 7.597
     - 7.595
     - 5.615
     - 5.373
   * - top level
     - 0.000
     - 0.000
     - 0.346
     - 0.351
     - 12.780
     - 13.004
   * - ``u_prior_strip``
     - 0.000
     - 0.000
     - 4.513
     - 2.574
     - 0.025
     - 0.023
   * - ``u_vector_median``
     - 0.000
     - 0.000
     - 3.251
     - 0.125
     - 0.017
     - 0.012
   * - ``u_cur_strip``
     - 0.000
     - 0.000
     - 2.220
     - 2.250
     - 0.138
     - 0.133
   * - ``u_sequencer``
     - 0.000
     - 0.000
     - 2.007
     - 1.791
     - 0.068
     - 0.061
   * - ``u_min_tracker``
     - 0.000
     - 0.000
     - 1.750
     - 0.559
     - 0.094
     - 0.070
   * - ``u_out_stream``
     - 0.000
     - 0.000
     - 1.216
     - 0.377
     - 0.008
     - 0.004
   * - ``u_word_rotator``
     - 0.000
     - 0.000
     - 0.931
     - 0.928
     - 0.267
     - 0.190
   * - ``u_warp_blend``
     - 0.000
     - 0.000
     - 0.300
     - 0.295
     - 0.706
     - 0.705
   * - ``u_axil_regs``
     - 0.000
     - 0.000
     - 0.404
     - 0.404
     - 0.000
     - 0.000
   * - ``u_core_reset``
     - 0.000
     - 0.000
     - 0.014
     - 0.014
     - 0.000
     - 0.000
   * - ``u_axil_reset``
     - 0.000
     - 0.000
     - 0.007
     - 0.007
     - 0.000
     - 0.000

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Metal (MC5)
     - Low-power (LP28)
   * - clock
     - 25.705
     - 16.842
   * - sequential
     - 24.556
     - 17.269
   * - combinational
     - 19.718
     - 19.575
   * - leakage
     - 0.112
     - 0.112
   * - standard cells
     - 69.979
     - 53.686
   * - macros (estimate)
     - 77.035
     - 77.042

Gating
~~~~~~

Synthesis turns every register enable of at least eight bits into an
``sdlclkp_4`` gate, chosen by the port activity of the workload run at a
power weight of 1 (trial LS3 in the run records). ``sdlclkp_1`` is not used,
because it reaches 0.47 ns of slew at 0.03 pF. The registers of the SAD
array and the warp keep their unit gates and get no second one, since the
tree does not build a gate behind a gate. Registers that load in most
cycles (the SAD rows' sums, the rotator window, the capture registers and
the kernel data) have no enable of their own and stay ungated, as do the
SRAM clocks. The synthesis gives 268 gates for 2,246 register bits. The
sequencer's weight copy (128 bits, once a frame) keeps its multiplexer in
every trial and is ungated.

A gate's enable is decoded from registered state in the cycle before the
edge that it passes, which leaves about 10.6 ns at 12 ns (less 0.36 ns of
uncertainty, about 0.66 ns of gate delay and 0.34 ns of setup at ss). No
enable is moved a cycle early and no register is added, so the netlist is
proved against the metal RTL unchanged. Every gate's test enable is
``scan_en``, so all gates stand open in shift.

The table gives each gated group with its flops, the gate copies that drive
them, the share of cycles in which their gates are open on the workload,
their flop power in both revisions and the gates' own power.

.. list-table::
   :header-rows: 1

   * - Register group
     - Flops
     - Copies
     - Enabled
     - Flop mW, metal
     - Flop mW, lp
     - Gates mW
     - Saved mW
   * - ``u_vector_median.entry``
     - 816
     - 229
     - 0.0%
     - 2.702
     - 0.000
     - 0.521
     - 2.180
   * - ``u_prior_strip.buffer_data``
     - 512
     - 124
     - 0.3%
     - 1.698
     - 0.011
     - 0.279
     - 1.408
   * - ``u_out_stream.buffer_data``
     - 256
     - 42
     - 0.7%
     - 0.851
     - 0.010
     - 0.099
     - 0.742
   * - ``u_min_tracker.previous_sads``
     - 144
     - 55
     - 5.7%
     - 0.488
     - 0.037
     - 0.159
     - 0.292
   * - ``u_min_tracker.current_sads``
     - 144
     - 60
     - 5.7%
     - 0.489
     - 0.059
     - 0.169
     - 0.262
   * - ``u_vector_median.ring_vy``
     - 63
     - 16
     - 6.1%
     - 0.214
     - 0.018
     - 0.044
     - 0.152
   * - ``u_vector_median.ring_vx``
     - 54
     - 12
     - 6.1%
     - 0.181
     - 0.013
     - 0.033
     - 0.135
   * - ``u_prior_strip.buffer_col``
     - 32
     - 19
     - 0.3%
     - 0.106
     - 0.001
     - 0.036
     - 0.070
   * - ``u_prior_strip.buffer_row``
     - 32
     - 24
     - 0.3%
     - 0.106
     - 0.006
     - 0.047
     - 0.053
   * - ``u_min_tracker.best_above``
     - 16
     - 4
     - 0.9%
     - 0.053
     - 0.002
     - 0.009
     - 0.042
   * - ``u_min_tracker.best_left``
     - 16
     - 5
     - 2.9%
     - 0.054
     - 0.003
     - 0.013
     - 0.038
   * - ``u_min_tracker.best_right``
     - 16
     - 5
     - 2.9%
     - 0.054
     - 0.003
     - 0.012
     - 0.038
   * - ``u_min_tracker.best_sad``
     - 16
     - 5
     - 2.9%
     - 0.054
     - 0.003
     - 0.013
     - 0.038
   * - ``u_min_tracker.best_below``
     - 16
     - 3
     - 2.9%
     - 0.054
     - 0.003
     - 0.008
     - 0.043
   * - ``u_sequencer.kern_base_y``
     - 11
     - 4
     - 0.3%
     - 0.036
     - 0.000
     - 0.009
     - 0.027
   * - ``u_sequencer.offset_y``
     - 11
     - 3
     - 6.5%
     - 0.037
     - 0.003
     - 0.007
     - 0.027
   * - ``u_sequencer.walk_y``
     - 11
     - 2
     - 11.1%
     - 0.037
     - 0.005
     - 0.007
     - 0.026
   * - ``u_prior_strip.buffer_last``
     - 8
     - 8
     - 0.3%
     - 0.026
     - 0.000
     - 0.009
     - 0.018
   * - ``u_sequencer.warp_row``
     - 6
     - 2
     - 0.3%
     - 0.020
     - 0.000
     - 0.005
     - 0.015
   * - ``u_sequencer.walk_mod``
     - 6
     - 3
     - 0.3%
     - 0.020
     - 0.000
     - 0.007
     - 0.013
   * - ``u_sequencer.offset_slot``
     - 6
     - 1
     - 6.5%
     - 0.020
     - 0.002
     - 0.002
     - 0.016
   * - ``u_sequencer.blend_mod``
     - 5
     - 2
     - 0.3%
     - 0.017
     - 0.000
     - 0.005
     - 0.012
   * - ``u_sequencer.kern_base_slot``
     - 5
     - 2
     - 0.3%
     - 0.017
     - 0.000
     - 0.005
     - 0.012
   * - ``u_min_tracker.best_offset``
     - 5
     - 2
     - 2.9%
     - 0.017
     - 0.001
     - 0.002
     - 0.014
   * - ``u_min_tracker.scan_offset``
     - 5
     - 3
     - 5.7%
     - 0.017
     - 0.002
     - 0.006
     - 0.010
   * - ``u_sequencer.warp_col``
     - 4
     - 2
     - 0.3%
     - 0.013
     - 0.000
     - 0.004
     - 0.009
   * - ``u_sequencer.tile_col``
     - 4
     - 3
     - 0.3%
     - 0.013
     - 0.000
     - 0.005
     - 0.008
   * - ``u_vector_median.col_centre``
     - 4
     - 2
     - 0.3%
     - 0.013
     - 0.000
     - 0.002
     - 0.011
   * - ``u_vector_median.col_left``
     - 4
     - 2
     - 0.3%
     - 0.013
     - 0.000
     - 0.002
     - 0.011
   * - ``u_vector_median.col_right``
     - 4
     - 2
     - 0.3%
     - 0.013
     - 0.000
     - 0.002
     - 0.011
   * - ``u_min_tracker.best_distance``
     - 4
     - 1
     - 2.9%
     - 0.013
     - 0.001
     - 0.001
     - 0.011
   * - ``u_min_tracker.best_row``
     - 4
     - 1
     - 2.9%
     - 0.013
     - 0.001
     - 0.003
     - 0.010
   * - ``u_vector_median.row_centre``
     - 2
     - 1
     - 0.3%
     - 0.007
     - 0.000
     - 0.001
     - 0.006
   * - ``u_vector_median.row_above``
     - 2
     - 1
     - 0.3%
     - 0.007
     - 0.000
     - 0.001
     - 0.005
   * - ``u_vector_median.row_below``
     - 2
     - 1
     - 0.3%
     - 0.007
     - 0.000
     - 0.001
     - 0.005
   * - all gated groups
     - 2246
     - 625
     - 
     - 7.482
     - 0.185
     - 1.527
     - 5.770

Clock tree
~~~~~~~~~~

The trunk stays as in the spare revision. Each gate is copied for every
group of at most eight of its registers within 80 um (about 0.035 pF), and
the copy drives them directly. Copies sit at their groups' centres and are
fed by gate taps (``clkbuf_8``) of up to twelve copies, which hang on the
ribs like plain taps and are padded like taps by the mean arrival at their
registers. A gate therefore stands in the place of a tap and the two tree
levels below it, not as an added stage, so the insertion margin of the
spare revision is kept (design review H1).

The ribs are shared. In the spare revision each tap had a rib chain of its
own from its trunk stage, so up to 29 rib wires ran side by side along the
middle band, and the farthest taps sat behind two branch stages at the
trunk. Here a rib stage stands every trunk step (900 um) along the taps'
routes, and every tap whose route passes within 100 um of it shares it. A
stage drives its next stages and taps up to ten loads and two trunk steps
of wire (a stage's input counts as 100 um, a tap's as 15 um). Beyond that,
a second ``clkinv_16`` on the stage's input drives half of its loads, and
branch stages take the rest in groups of neighbours, each at its group's
centre or as far towards it as the wire allows. The loads with the most
stages beyond them stay on the stage. The next trunk stage counts as one of
the loads of a trunk stage. The tree has 41 rib stages (92 in the first
release 1.3.1 build), 15 of them and both trunk stages with a second
output, and their nets take
3.1 pF against 13.4 pF on the flow's extraction (record *LP19 to LP27*).
The AXI4-Lite tree's pads stand at its root, and each load more than
100 um from its tie cell gets a tie cell of its own, so that no constant
crosses the die. After routing, the ECO stage gives a gate copy whose clock
pins read over 0.24 ns at ss (about 0.135 ns at tt, against the 0.15 ns
limit there) a second copy beside half of its registers.

The trees below the plain taps use ``clkbuf_8`` leaves aimed at 0.2 ns of
slew at ss, where the spare revision's tree builder chose ``clkbuf_16`` for
nearly every leaf. Plain taps, which drive only the roots of their trees,
are ``clkbuf_4``. The table counts the clock cells of both revisions, the
low-power revision's from run LP28.

.. list-table::
   :header-rows: 1

   * - Revision
     - Clock cells
     - Count
     - mW
   * - metal
     - clkbuf_leaf_#_clock_tap_net_# clkbuf_16
     - 414
     - 11.012
   * - metal
     - clock_rib_#_b clkinv_16
     - 146
     - 6.876
   * - metal
     - clkbuf_#_clock_tap_net_# clkbuf_16
     - 106
     - 3.154
   * - metal
     - clock_rib_#_a clkinv_8
     - 146
     - 2.210
   * - metal
     - clock_tap_# clkbuf_16
     - 70
     - 1.176
   * - metal
     - clock_pad_#_# clkbuf_2
     - 113
     - 0.419
   * - metal
     - clock_gate_copy_# sdlclkp_4
     - 36
     - 0.257
   * - metal
     - clkbuf_leaf_#_axil_clk clkbuf_16
     - 9
     - 0.178
   * - metal
     - clock_trunk_#_b clkinv_16
     - 2
     - 0.132
   * - metal
     - clkbuf_leaf_#_clock_tap_net_# clkbuf_8
     - 18
     - 0.121
   * - metal
     - clkbuf_leaf_#_clock_tap_net_# clkbuf_4
     - 10
     - 0.068
   * - metal
     - all clock cells
     - 1085
     - 25.705
   * - lp
     - clkbuf_leaf_#_clock_tap_net_# clkbuf_8
     - 449
     - 6.624
   * - lp
     - clkbuf_#_clock_tap_net_# clkbuf_16
     - 78
     - 2.300
   * - lp
     - clock_gate_copy_# sdlclkp_4
     - 659
     - 1.757
   * - lp
     - clock_gate_tap_# clkbuf_8
     - 67
     - 1.693
   * - lp
     - clock_rib_#_b clkinv_16
     - 41
     - 1.133
   * - lp
     - clock_rib_#_c clkinv_16
     - 15
     - 0.766
   * - lp
     - clock_rib_#_a clkinv_8
     - 41
     - 0.752
   * - lp
     - clock_pad_gate_#_# clkbuf_2
     - 145
     - 0.468
   * - lp
     - clock_pad_#_# clkbuf_2
     - 109
     - 0.339
   * - lp
     - clock_tap_# clkbuf_4
     - 44
     - 0.281
   * - lp
     - clkbuf_leaf_#_axil_clk clkbuf_8
     - 15
     - 0.168
   * - lp
     - clock_trunk_#_c clkinv_16
     - 2
     - 0.154
   * - lp
     - clock_trunk_#_b clkinv_16
     - 2
     - 0.153
   * - lp
     - clkbuf_#_#__f_clock_tap_net_# clkbuf_8
     - 9
     - 0.133
   * - lp
     - clock_trunk_#_a clkinv_8
     - 2
     - 0.051
   * - lp
     - all clock cells
     - 1690
     - 16.842

Top-level cells
~~~~~~~~~~~~~~~

The top-level row of the unit table holds the cells that the layout steps
add outside the units. It takes 12.780 mW of combinational power in the
metal revision and 13.004 mW in the low-power revision. The repair steps'
repeaters (``rebuffer*``, ``load_slew*`` and ``max_cap*``) take most of it,
13579 cells and 12.43 mW in the metal revision. Each of them
is traced through the top-level buffers and inverters of its chain to the
real driver and loads. It counts as inside a unit when every end lies in that unit, and
otherwise under the driving unit and the unit that holds most of its loads.
The word rotator's window registers feed the SAD array's rows and the warp,
and those chains are given as the rotator's fan-out. Repeater rows under
0.1 mW in both revisions are pooled. All other cells are sorted by the name
that their flow step gives them. The figures are those of runs MC8 and LP28
of the release 1.3.1 build with shared ribs, and the table is written by
``make lp-power-table``. The row's sequential
column holds the 108 spare flops (0.346 and 0.351 mW).

.. list-table::
   :header-rows: 1

   * - Top-level cells
     - Count, metal
     - mW, metal
     - Count, lp
     - mW, lp
   * - the word rotator's fan-out
     - 671
     - 2.389
     - 636
     - 2.227
   * - repeaters from ``u_prior_strip`` to ``u_word_rotator``
     - 796
     - 2.184
     - 765
     - 2.228
   * - repeaters inside ``u_sad_array``
     - 996
     - 2.076
     - 1062
     - 2.195
   * - repeaters inside ``u_cur_strip``
     - 1150
     - 1.478
     - 1193
     - 1.624
   * - repeaters from ``u_cur_strip`` to ``u_sad_array``
     - 390
     - 1.345
     - 370
     - 1.280
   * - repeaters from ``u_sad_array`` to ``u_min_tracker``
     - 282
     - 0.947
     - 268
     - 1.049
   * - repeaters inside ``u_prior_strip``
     - 2542
     - 0.526
     - 2474
     - 0.617
   * - repeaters from ``u_sequencer`` to ``u_prior_strip``
     - 147
     - 0.322
     - 150
     - 0.346
   * - repeaters inside ``u_warp_blend``
     - 1135
     - 0.186
     - 1198
     - 0.150
   * - repeaters on port nets
     - 1700
     - 0.175
     - 1905
     - 0.138
   * - repeaters inside ``u_min_tracker``
     - 498
     - 0.168
     - 486
     - 0.136
   * - repeaters from ``u_sad_array`` to ``u_warp_blend``
     - 37
     - 0.093
     - 46
     - 0.125
   * - repeaters inside ``u_word_rotator``
     - 237
     - 0.111
     - 262
     - 0.101
   * - repeaters between other units
     - 1307
     - 0.360
     - 1364
     - 0.370
   * - repeaters inside other units
     - 1691
     - 0.069
     - 1268
     - 0.074
   * - logic remapped by timing repair
     - 972
     - 0.202
     - 941
     - 0.207
   * - top-level logic from synthesis
     - 53
     - 0.065
     - 16
     - 0.021
   * - hold buffers
     - 353
     - 0.044
     - 328
     - 0.016
   * - output port buffers
     - 88
     - 0.015
     - 93
     - 0.025
   * - crossing repeaters of the ECO stage
     - 6
     - 0.002
     - 38
     - 0.024
   * - long-wire repeaters of the route stage
     - 17
     - 0.003
     - 45
     - 0.024
   * - antenna buffers and loads
     - 38
     - 0.012
     - 0
     - 0.000
   * - bank input buffers
     - 45
     - 0.004
     - 125
     - 0.010
   * - 700 um wire cuts after the tree's repair
     - 0
     - 0.000
     - 80
     - 0.009
   * - input port buffers
     - 164
     - 0.004
     - 187
     - 0.008
   * - spare cells
     - 1100
     - 0.000
     - 1080
     - 0.000
   * - antenna diodes
     - 37
     - 0.000
     - 1260
     - 0.000
   * - tie cells
     - 57
     - 0.000
     - 60
     - 0.000
   * - tap and filler cells
     - 97431
     - 0.000
     - 97297
     - 0.000
   * - top level
     - 113940
     - 12.780
     - 114997
     - 13.004

Six groups of chains take 10.6 mW of the low-power row: the rotator's
fan-out (2.23 mW), from the prior strip's bank registers to the rotator
(2.23 mW), the chains inside the SAD array (2.20 mW), inside the current
strip (1.62 mW), from the current strip's kernel data to the SAD array
(1.28 mW) and from the SAD array to the minimum tracker (1.05 mW). The two revisions
differ little here. Of the repeaters' power, 82% is the switching of the
nets that they drive (wires and load pins), which any driver of those nets
would spend. The low-power layout has 328 hold buffers against 353, 80
wire cuts at 700 um and 125 bank input buffers against 45, which take
0.04 mW in all.

Clock class
~~~~~~~~~~~

Sign-off counts every cell whose output carries a clock as a clock cell.
The project's tables once took the clock cells by master and name, and so
counted 14 signal buffers on gate tap nets as combinational: ``wire*``
cells (12 ``buf_6`` and 2 ``buf_4``) between a gate tap and the CLK pins of
its gate copies, two from the tree stage's repair and twelve from the route
stage's slew repair. They take 0.428 mW, which is the 0.43 mW by which the
classes differed. The tables now trace the clock through the netlist from
``clk`` and ``axil_clk``, through every combinational cell and each gate's
CLK to GCLK, and count a cell as clock when it drives a clock net. This
gave exactly sign-off's 1772 and 1085 clock cells in release 1.3, where the
low-power revision then read 19.634 mW of clock and 19.152 mW of
combinational power (run LP11), as sign-off did, and it gives sign-off's
1690 and 1085 in run LP28. The gate tap nets are now clock nets kept from
repair, so no signal buffer stands on them. Every class includes its
cells' leakage, as sign-off's classes do, so the standard cells add up to
sign-off's figure and no longer take in the 0.112 mW of macro leakage. ``make lp-power-table`` fails when a class of either
revision differs from sign-off's by more than 0.005 mW. The budget's figures
were sign-off's and stand.

Levers after release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

The levers tried in the layouts that closed slew and setup (record *LP13 to
LP17*), each with its budget and the saving measured in run LP16 against
run LP11. The repeaters' pools above are the largest, and 82% of their
power is the switching of the nets that they drive, which only shorter
wires would cut.

.. list-table::
   :header-rows: 1

   * - Lever
     - Budget (mW)
     - Measured (mW)
   * - Half the ECO stage's hold margin (0.05 ns), fewer hold buffers
     - 0.075
     - 0.073 (1,211 to 557 buffers)
   * - Repeaters and gates sized down where setup slack exceeds 0.6 ns
     - 0.5 (2.8% of combinational power in a trial on LP11's routed layout)
     - about 0 (196 cells, held by the 0.4 ns slew target)
   * - Long nets off met1 and met2, no wide rules, repeaters at gaps
     - none (a slew and setup repair)
     - -0.57 of combinational power, with 987 antenna diodes
   * - Gate copies of up to 16 registers with sharper leaves (LP4's)
     - 1.0
     - not run
   * - Shared rib stages with second output inverters (record *LP19 to LP27*)
     - 2.8 (10.3 pF less on the rib nets at 1.8 V and 83.3 MHz)
     - 3.21 in the trunk and ribs (6.22 to 3.01 mW, 92 to 41 rib stages)
   * - Gate taps on ``clkbuf_8``, their nets kept from repair
     - -0.5
     - -0.18 (gate taps 1.14 to 1.69 mW, 12 buffers on their nets, 0.37 mW, gone)

The last two rows are measured in run LP28 against run LP18. Logic power in
run LP28 is 53.69 mW (clock 16.84, sequential 17.27, combinational
19.57 mW), 3.12 mW under run LP18, so the goal is met with 2.31 mW to spare
and the 55.5 mW aim with 1.81 mW. LP4's larger gate copies were not needed
and were not run.

Budget
~~~~~~

The goal takes 14.0 mW off the standard cells. The plan's budget for each
lever and the saving measured in run LP11 against run MC5:

.. list-table::
   :header-rows: 1

   * - Lever
     - Budget (mW)
     - Measured (mW)
   * - Register-level gates: the gated groups' flop power, less the gates' own
     - 6.0
     - 5.77 (7.48 to 0.19, gates 1.53)
   * - Clock tree without the gates: gated leaves, clkbuf_8 leaves, clkbuf_4 taps, trunk and ribs
     - 7.0
     - 7.60 (25.71 to 18.11)
   * - Combinational logic: no enable multiplexers, cells sized by the workload
     - 1.0
     - 0.57 (19.72 to 19.15)
   * - Other flops
     - 0
     - -0.02
   * - All standard cells
     - 14.0
     - 13.92 (69.98 to 56.06)

Checks
~~~~~~

The revision is judged by the metal revision's benches, reset check and slot
checker (its RTL is theirs), the reset check in four states on the placed
netlist, whose gates' latches start unknown, scan shift through every chain
of the placed and final netlists with the gates open, the placed netlist's
proof against the metal RTL, the floorplan check and the clock report with
the gates (gate count, load, slew and place per gate, gated and ungated
sinks per zone), and the sign-off run.

Result
~~~~~~

In run LP11 the standard cells took 56.06 mW, 13.92 mW below the metal
revision and 0.06 mW over the goal, with three slew pins over the limit and
+0.030 ns of setup slack. The first release 1.3.1 build closed the slew
pins and setup (run LP18): no net has a wide rule, long nets keep off met1
and met2, and the ECO stage cuts long wires at the gaps and row ends they
pass. It took 56.80 mW and missed insertion (3.578 ns at ss on sign-off's
extraction). The shared ribs close both (run LP28, signed off with the
release run V11). The standard cells take 53.69 mW, 16.29 mW below the
metal revision. Setup slack is +1.519 ns at ss and hold +0.100 ns at ff.
On sign-off's extraction, macro clock pins and spare flops included, clk
reads 3.329 / 0.495 ns at ss and axil_clk 3.334 / 0.087 ns (3.276 /
0.479 ns and 3.333 / 0.079 ns on the flow's), and clock pins see at most
121 ps at tt. Utilization is 46.4% of the free area. The macro power,
77.0 mW, is an estimate on the SRAMs' typical views.
