// Bayadere-MCP top: ports, reset synchronizers, clock gates and unit wiring.
module bayadere (
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [63:0] cur_tdata,
  input  logic        cur_tvalid,
  output logic        cur_tready,
  input  logic        cur_tlast,
  input  logic        cur_tuser,

  input  logic [63:0] prior_tdata,
  input  logic        prior_tvalid,
  output logic        prior_tready,
  input  logic        prior_tlast,
  input  logic        prior_tuser,

  output logic [63:0] blend_tdata,
  output logic        blend_tvalid,
  input  logic        blend_tready,
  output logic        blend_tlast,
  output logic        blend_tuser,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq
);

  // RESETS
  logic core_arst_n;
  logic core_srst_n;
  logic axil_arst_n;
  logic axil_srst_n;
  logic core_in_reset;
  logic axil_in_reset;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .arst_n    (core_arst_n),
    .srst_n    (core_srst_n)
  );

  reset_sync u_axil_reset (
    .clk       (axil_clk),
    .rst_in_n  (axil_rst_n),
    .test_mode (test_mode),
    .arst_n    (axil_arst_n),
    .srst_n    (axil_srst_n)
  );

  assign core_in_reset = ~core_srst_n;
  assign axil_in_reset = ~axil_srst_n;

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // CLOCK GATES
  logic sad_gclk;
  logic sad_clk_en;
  logic warp_gclk;
  logic warp_clk_en;

  clock_gate u_sad_gate (
    .clk     (clk),
    .en      (sad_clk_en),
    .test_en (scan_en),
    .gclk    (sad_gclk)
  );

  clock_gate u_warp_gate (
    .clk     (clk),
    .en      (warp_clk_en),
    .test_en (scan_en),
    .gclk    (warp_gclk)
  );

  // REGISTER FILE
  logic         start_level;
  logic         continuous;
  logic         apply_pending;
  logic [9:0]   shd_frame_rows;
  logic [3:0]   shd_sad_shift;
  logic         shd_bypass;
  logic [127:0] shd_weights;
  logic         start_ack;
  logic         apply_ack;
  logic         done_pulse;
  logic         framing_pulse;
  logic         busy;
  logic [31:0]  discarded_beats;
  logic [31:0]  frame_count;
  logic [31:0]  frame_cycles;

  axil_regs u_axil_regs (
    .clk             (axil_clk),
    .rst_n           (axil_srst_n),
    .port_rst_n      (axil_arst_n),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .irq             (irq),
    .start_ack       (start_ack),
    .apply_ack       (apply_ack),
    .done_pulse      (done_pulse),
    .framing_pulse   (framing_pulse),
    .busy            (busy),
    .core_in_reset   (core_in_reset),
    .discarded_beats (discarded_beats),
    .frame_count     (frame_count),
    .frame_cycles    (frame_cycles),
    .start_level     (start_level),
    .continuous      (continuous),
    .apply_pending   (apply_pending),
    .shd_frame_rows  (shd_frame_rows),
    .shd_sad_shift   (shd_sad_shift),
    .shd_bypass      (shd_bypass),
    .shd_weights     (shd_weights)
  );

  // SEQUENCER
  logic [9:0]   frame_rows;
  logic [3:0]   sad_shift;
  logic         bypass;
  logic [127:0] weights;
  logic         frame_start;
  logic         frame_active;
  logic [9:0]   prior_low_row;
  logic [9:0]   cur_low_row;
  logic [9:0]   prior_rows;
  logic [9:0]   cur_rows;
  logic         rbuf_empty;
  logic [9:0]   rows_sent;
  logic         prior_discard;
  logic         cur_discard;
  logic         prior_framing;
  logic         cur_framing;
  logic         prd_valid;
  logic [5:0]   prd_slot;
  logic [3:0]   prd_col;
  logic         krd_valid;
  logic [4:0]   krd_slot;
  logic [3:0]   krd_col;
  logic         brd_valid;
  logic [4:0]   brd_slot;
  logic [3:0]   brd_col;
  logic         sad_valid;
  logic         sad_first;
  logic         sad_last;
  logic [4:0]   sad_offset;
  logic         med_start;
  logic [5:0]   med_row;
  logic [3:0]   med_col;
  logic [5:0]   med_vx;
  logic [6:0]   med_vy;
  logic [3:0]   med_index;
  logic         wrp_valid;
  logic [3:0]   wrp_t;
  logic [8:0]   wrp_row;
  logic [3:0]   wrp_col;

  sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (core_srst_n),
    .start_level     (start_level),
    .axil_in_reset   (axil_in_reset),
    .continuous      (continuous),
    .apply_pending   (apply_pending),
    .shd_frame_rows  (shd_frame_rows),
    .shd_sad_shift   (shd_sad_shift),
    .shd_bypass      (shd_bypass),
    .shd_weights     (shd_weights),
    .start_ack       (start_ack),
    .apply_ack       (apply_ack),
    .done_pulse      (done_pulse),
    .busy            (busy),
    .frame_count     (frame_count),
    .frame_cycles    (frame_cycles),
    .frame_rows      (frame_rows),
    .sad_shift       (sad_shift),
    .bypass          (bypass),
    .weights         (weights),
    .frame_start     (frame_start),
    .frame_active    (frame_active),
    .prior_low_row   (prior_low_row),
    .cur_low_row     (cur_low_row),
    .prior_rows      (prior_rows),
    .cur_rows        (cur_rows),
    .rbuf_empty      (rbuf_empty),
    .rows_sent       (rows_sent),
    .prior_discard   (prior_discard),
    .cur_discard     (cur_discard),
    .prior_framing   (prior_framing),
    .cur_framing     (cur_framing),
    .discarded_beats (discarded_beats),
    .framing_pulse   (framing_pulse),
    .prd_valid       (prd_valid),
    .prd_slot        (prd_slot),
    .prd_col         (prd_col),
    .krd_valid       (krd_valid),
    .krd_slot        (krd_slot),
    .krd_col         (krd_col),
    .brd_valid       (brd_valid),
    .brd_slot        (brd_slot),
    .brd_col         (brd_col),
    .sad_valid       (sad_valid),
    .sad_first       (sad_first),
    .sad_last        (sad_last),
    .sad_offset      (sad_offset),
    .med_start       (med_start),
    .med_row         (med_row),
    .med_col         (med_col),
    .med_vy          (med_vy),
    .wrp_valid       (wrp_valid),
    .wrp_t           (wrp_t),
    .wrp_row         (wrp_row),
    .wrp_col         (wrp_col)
  );

  // PRIOR STRIP AND ROTATOR
  logic         cap_valid;
  logic [3:0]   cap_col;
  logic [255:0] cap_data;
  logic         rwr_valid;
  logic [3:0]   rwr_row;
  logic [3:0]   rwr_col;
  logic [63:0]  rwr_data;
  logic         rwr_last;
  logic [9:0]   rrows_ready;
  logic         ord_req;
  logic [3:0]   ord_row;
  logic [3:0]   ord_beat;
  logic         ord_grant;
  logic         ord_rvalid;
  logic [63:0]  ord_rdata;
  logic         win_valid;
  logic [191:0] win_data;

  prior_strip u_prior_strip (
    .clk           (clk),
    .rst_n         (core_srst_n),
    .port_rst_n    (core_arst_n),
    .test_mode     (test_mode),
    .prior_tdata   (prior_tdata),
    .prior_tvalid  (prior_tvalid),
    .prior_tready  (prior_tready),
    .prior_tlast   (prior_tlast),
    .prior_tuser   (prior_tuser),
    .frame_start   (frame_start),
    .frame_active  (frame_active),
    .frame_rows    (frame_rows),
    .bypass        (bypass),
    .low_row       (prior_low_row),
    .rows_written  (prior_rows),
    .discard_pulse (prior_discard),
    .framing_pulse (prior_framing),
    .rd_valid      (prd_valid),
    .rd_slot       (prd_slot),
    .rd_col        (prd_col),
    .cap_valid     (cap_valid),
    .cap_col       (cap_col),
    .cap_data      (cap_data),
    .rwr_valid     (rwr_valid),
    .rwr_row       (rwr_row),
    .rwr_col       (rwr_col),
    .rwr_data      (rwr_data),
    .rwr_last      (rwr_last),
    .rbuf_empty    (rbuf_empty),
    .rrows_ready   (rrows_ready),
    .ord_req       (ord_req),
    .ord_row       (ord_row),
    .ord_beat      (ord_beat),
    .ord_grant     (ord_grant),
    .ord_rvalid    (ord_rvalid),
    .ord_rdata     (ord_rdata)
  );

  word_rotator u_word_rotator (
    .clk       (clk),
    .rst_n     (core_srst_n),
    .cap_valid (cap_valid),
    .cap_col   (cap_col),
    .cap_data  (cap_data),
    .win_valid (win_valid),
    .win_data  (win_data)
  );

  // CURRENT STRIP
  logic [127:0] kern_data;
  logic         bcur_valid;
  logic [63:0]  bcur_data;

  cur_strip u_cur_strip (
    .clk           (clk),
    .rst_n         (core_srst_n),
    .port_rst_n    (core_arst_n),
    .test_mode     (test_mode),
    .cur_tdata     (cur_tdata),
    .cur_tvalid    (cur_tvalid),
    .cur_tready    (cur_tready),
    .cur_tlast     (cur_tlast),
    .cur_tuser     (cur_tuser),
    .frame_start   (frame_start),
    .frame_active  (frame_active),
    .frame_rows    (frame_rows),
    .low_row       (cur_low_row),
    .rows_written  (cur_rows),
    .discard_pulse (cur_discard),
    .framing_pulse (cur_framing),
    .krd_valid     (krd_valid),
    .krd_slot      (krd_slot),
    .krd_col       (krd_col),
    .kern_data     (kern_data),
    .brd_valid     (brd_valid),
    .brd_slot      (brd_slot),
    .brd_col       (brd_col),
    .bcur_valid    (bcur_valid),
    .bcur_data     (bcur_data)
  );

  // MOTION SEARCH
  logic         sad_out_valid;
  logic [4:0]   sad_out_offset;
  logic [143:0] sad_out;
  logic         vec_valid;
  logic [5:0]   vec_vx;
  logic [6:0]   vec_vy;
  logic [3:0]   vec_index;

  sad_array u_sad_array (
    .clk            (clk),
    .gclk           (sad_gclk),
    .rst_n          (core_srst_n),
    .sad_valid      (sad_valid),
    .sad_first      (sad_first),
    .sad_last       (sad_last),
    .sad_offset     (sad_offset),
    .win_data       (win_data),
    .kern_data      (kern_data),
    .clk_en         (sad_clk_en),
    .sad_out_valid  (sad_out_valid),
    .sad_out_offset (sad_out_offset),
    .sad_out        (sad_out)
  );

  min_tracker u_min_tracker (
    .clk            (clk),
    .rst_n          (core_srst_n),
    .sad_out_valid  (sad_out_valid),
    .sad_out_offset (sad_out_offset),
    .sad_out        (sad_out),
    .sad_shift      (sad_shift),
    .vec_valid      (vec_valid),
    .vec_vx         (vec_vx),
    .vec_vy         (vec_vy),
    .vec_index      (vec_index)
  );

  vector_median u_vector_median (
    .clk         (clk),
    .rst_n       (core_srst_n),
    .frame_start (frame_start),
    .frame_rows  (frame_rows),
    .vec_valid   (vec_valid),
    .vec_vx      (vec_vx),
    .vec_vy      (vec_vy),
    .vec_index   (vec_index),
    .med_start   (med_start),
    .med_row     (med_row),
    .med_col     (med_col),
    .med_vx      (med_vx),
    .med_vy      (med_vy),
    .med_index   (med_index)
  );

  // WARP, BLEND AND OUTPUT
  warp_blend u_warp_blend (
    .clk        (clk),
    .gclk       (warp_gclk),
    .clk_en     (warp_clk_en),
    .rst_n      (core_srst_n),
    .bypass     (bypass),
    .weights    (weights),
    .med_vx     (med_vx),
    .med_vy     (med_vy),
    .med_index  (med_index),
    .wrp_valid  (wrp_valid),
    .wrp_t      (wrp_t),
    .wrp_row    (wrp_row),
    .wrp_col    (wrp_col),
    .win_data   (win_data),
    .bcur_valid (bcur_valid),
    .bcur_data  (bcur_data),
    .rwr_valid  (rwr_valid),
    .rwr_row    (rwr_row),
    .rwr_col    (rwr_col),
    .rwr_data   (rwr_data),
    .rwr_last   (rwr_last)
  );

  out_stream u_out_stream (
    .clk          (clk),
    .rst_n        (core_srst_n),
    .port_rst_n   (core_arst_n),
    .frame_start  (frame_start),
    .frame_active (frame_active),
    .rrows_ready  (rrows_ready),
    .rows_sent    (rows_sent),
    .ord_req      (ord_req),
    .ord_row      (ord_row),
    .ord_beat     (ord_beat),
    .ord_grant    (ord_grant),
    .ord_rvalid   (ord_rvalid),
    .ord_rdata    (ord_rdata),
    .blend_tdata  (blend_tdata),
    .blend_tvalid (blend_tvalid),
    .blend_tready (blend_tready),
    .blend_tlast  (blend_tlast),
    .blend_tuser  (blend_tuser)
  );

endmodule
