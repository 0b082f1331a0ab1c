Bayadere-MCP interface
======================

This document gives what is seen at the ports and registers of Bayadere-MCP,
fully enough to verify the block from. The function and the schedule are in
the *Bayadere-MCP specification*.

Ports
-----

=======================  ====  =========  ===========================================
Port                     Dir   Clock      Meaning
=======================  ====  =========  ===========================================
``clk``                  in               core clock, 83.33 MHz
``axil_clk``             in               AXI4-Lite clock, clk / 2, in phase
``rst_n``                in    async      core reset, active low, at least 4 clk cycles
``axil_rst_n``           in    async      AXI4-Lite reset, active low, at least 4
                                          axil_clk cycles
``test_mode``            in    static     1 in scan shift and capture
``scan_en``              in    clk        scan shift enable
``scan_in[7:0]``         in    clk (7:1)  scan chain inputs, chain 0 on axil_clk
``scan_out[7:0]``        out   clk (7:1)  scan chain outputs, chain 0 on axil_clk
``cur_tdata[63:0]``      in    clk        current frame stream from the detector
``cur_tvalid``           in    clk
``cur_tready``           out   clk
``cur_tlast``            in    clk        last beat of a row
``cur_tuser``            in    clk        first beat of a frame
``prior_tdata[63:0]``    in    clk        prior output stream from the frame DMA
``prior_tvalid``         in    clk
``prior_tready``         out   clk
``prior_tlast``          in    clk
``prior_tuser``          in    clk
``blend_tdata[63:0]``    out   clk        blended frame to the frame DMA
``blend_tvalid``         out   clk
``blend_tready``         in    clk
``blend_tlast``          out   clk
``blend_tuser``          out   clk
``s_axil_awaddr[11:0]``  in    axil_clk   AXI4-Lite write address
``s_axil_awvalid``       in    axil_clk
``s_axil_awready``       out   axil_clk
``s_axil_wdata[31:0]``   in    axil_clk
``s_axil_wstrb[3:0]``    in    axil_clk
``s_axil_wvalid``        in    axil_clk
``s_axil_wready``        out   axil_clk
``s_axil_bresp[1:0]``    out   axil_clk   OKAY (0) or SLVERR (2)
``s_axil_bvalid``        out   axil_clk
``s_axil_bready``        in    axil_clk
``s_axil_araddr[11:0]``  in    axil_clk
``s_axil_arvalid``       in    axil_clk
``s_axil_arready``       out   axil_clk
``s_axil_rdata[31:0]``   out   axil_clk
``s_axil_rresp[1:0]``    out   axil_clk
``s_axil_rvalid``        out   axil_clk
``s_axil_rready``        in    axil_clk
``irq``                  out   axil_clk   frame-done and error interrupt, level
=======================  ====  =========  ===========================================

The streams follow AXI4-Stream: a beat moves in a cycle with TVALID and
TREADY both high. TVALID of ``blend`` never falls before its beat moves.

Registers
---------

Addresses are byte addresses of 32-bit words; bits 1:0 are ignored. An
address not in the table answers SLVERR, reads return 0 and writes change
nothing. Byte strobes are honoured on RW fields, and on W1C and write-1 bits
too, so a STATUS write without strobe 0 clears nothing. Bits not in the table
are not stored and read 0. A write to a read-only register answers OKAY and
changes nothing.

=======  ================  ====  ============  ==============================================
Offset   Register          Type  Reset         Fields
=======  ================  ====  ============  ==============================================
0x000    ID                RO    0x42415901    block identifier
0x004    CTRL              RW    0             0 START (write 1 to set), 1 APPLY (write 1,
                                               reads 0), 2 CONTINUOUS, 3 BYPASS (shadow),
                                               4 MOTION_OFF (shadow, metal revision only)
0x008    STATUS            mix   0             0 BUSY (RO, a frame runs), 1 DONE (W1C),
                                               2 FRAMING_ERR (W1C), 3 CONFIG_ERR (W1C),
                                               4 CORE_IN_RESET (RO), 5 APPLY_PENDING (RO)
0x00C    IRQ_ENABLE        RW    0             1 DONE, 2 FRAMING_ERR, 3 CONFIG_ERR
0x010    FRAME_ROWS        RW    512           9:0 N (shadow)
0x014    SAD_SHIFT         RW    8             3:0 (shadow)
0x018    WEIGHT0           RW    0x80808080    entries 0..3, entry e in bits 8(e%4)+7:8(e%4)
                                               (shadow)
0x01C    WEIGHT1           RW    0x80808080    entries 4..7 (shadow)
0x020    WEIGHT2           RW    0x80808080    entries 8..11 (shadow)
0x024    WEIGHT3           RW    0x80808080    entries 12..15 (shadow)
0x028    DISCARDED_BEATS   RO    0             beats discarded on both input streams since
                                               the last frame start (core)
0x02C    FRAME_COUNT       RO    0             frames ended since core reset (core)
0x030    FRAME_CYCLES      RO    0             cycles of the last frame, its frame-start
                                               cycle and the cycle of its last output beat
                                               both counted (core)
=======  ================  ====  ============  ==============================================

``irq`` is registered. It is high from the axil_clk cycle after any of
STATUS bits 3:1 is set together with the same bit of IRQ_ENABLE, and falls
one cycle after the last such pair clears. The three core counters keep their values through an
AXI4-Lite reset and clear on a core reset.

BUSY is 1 from a frame's start (cycle g+2 in the specification, *Frame start
and end*) to its end. FRAME_CYCLES reads 303,624 after a sustained 512-row
frame. DONE, FRAME_COUNT and FRAME_CYCLES show a frame's end, and FRAMING_ERR
and DISCARDED_BEATS a beat, within four clk cycles after that beat moves.

Access rules
------------

* AW and W are taken independently, in either order, and B follows once both
  have arrived. One write and one read are handled at a time, and the two are
  independent.
* A write takes effect at the axil_clk edge after the one that takes the
  later of AW and W. A read accepted between those handshakes and the
  write's response may return the old or the new value.
* A read and a write of the same register accepted in the same axil_clk cycle:
  the read returns the value before the write.
* W1C against a new event in the same cycle: the event wins and the bit stays
  set.
* A FRAME_ROWS write whose value is not a multiple of 8 from 16 to 512 is
  refused with SLVERR, the register keeps its value and CONFIG_ERR is set.
  The value judged is the whole 32-bit register after the byte strobes, with
  unwritten bytes as stored, so a write of 0x410 is refused.
* A CTRL write with START = 1 while CORE_IN_RESET is 1 is refused whole with
  SLVERR. CORE_IN_RESET is judged when the write takes effect. Otherwise
  START = 1 sets START and APPLY_PENDING. Writing 0 to START has no effect.
* START is cleared by the core's acknowledge and while the core is in reset.
  The core takes the rising edge of START as a pending start, and begins that
  frame once no frame is running. A START written while a frame runs
  therefore queues one frame. A START written while START still reads 1 adds
  nothing.
* APPLY sets APPLY_PENDING. The shadow set (FRAME_ROWS, SAD_SHIFT, BYPASS,
  MOTION_OFF, WEIGHT0..3) is copied into the core at the next frame start if
  APPLY_PENDING is set, or at the first frame after a core reset, and
  APPLY_PENDING then clears. An APPLY or START write that lands in the
  axil_clk cycle of the clear keeps APPLY_PENDING set. An APPLY that lands
  after a frame start has been decided (cycle g) without a copy stays
  pending for the next frame start.
* CONTINUOUS, BYPASS and MOTION_OFF are written by every CTRL write whose
  byte strobe 0 is set and that is not refused.
* MOTION_OFF exists in the metal revision (``bayadere_metal``) alone. In the
  other revisions bit 4 of CTRL is not stored and reads 0. While the core's
  copy is 1, the median vector of every tile is zero, both for the warp and
  for the prior rows that it reads, so the prior frame is blended unwarped.
  The motion search, the median and the weight lookup by minimum SAD run as
  before. Like the rest of the shadow set, a write takes effect when the set
  is next copied at a frame start, so an APPLY in mid-frame never changes the
  running frame. A core reset clears the core's copy and leaves the register
  bit, which the first frame after it copies again. An AXI4-Lite reset clears
  the register bit, so the next copy takes 0. BYPASS set together with
  MOTION_OFF gives the current frame, as BYPASS alone does.
* With CONTINUOUS set, a frame that ends starts the next one at once. A START
  pending at that moment is taken by the same frame and acknowledged, so it
  adds no further frame.
* A core reset alone aborts the frame, closes the streams, clears the strip
  pointers and the core counters, and sets CORE_IN_RESET from the second clk
  edge after ``rst_n`` falls until four clk cycles after it rises. The
  registers keep their contents, and START clears.
* An AXI4-Lite reset alone returns the registers to their reset values and
  APPLY_PENDING to 0, and cancels a START queued behind the running frame. A
  running frame finishes on its copied configuration, and its DONE is lost if
  it ends while the register file is in reset. A write whose response is
  still outstanding when the reset asserts takes effect at most once, and may
  still take effect if it lands within two axil_clk edges of the assertion.
* No port accepts a transfer during its domain's reset or for four cycles of
  its clock after release.
