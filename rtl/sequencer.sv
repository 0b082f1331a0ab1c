// Sequencer: frame start and end, the tile slot schedule and strip occupancy.
module sequencer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start_level,
  input  logic         axil_in_reset,
  input  logic         continuous,
  input  logic         apply_pending,
  input  logic [9:0]   shd_frame_rows,
  input  logic [3:0]   shd_sad_shift,
  input  logic         shd_bypass,
  input  logic [127:0] shd_weights,
  output logic         start_ack,
  output logic         apply_ack,
  output logic         done_pulse,
  output logic         busy,
  output logic [31:0]  frame_count,
  output logic [31:0]  frame_cycles,

  output logic [9:0]   frame_rows,
  output logic [3:0]   sad_shift,
  output logic         bypass,
  output logic [127:0] weights,
  output logic         frame_start,
  output logic         frame_active,
  output logic [9:0]   prior_low_row,
  output logic [9:0]   cur_low_row,
  input  logic [9:0]   prior_rows,
  input  logic [9:0]   cur_rows,
  input  logic         rbuf_empty,
  input  logic [9:0]   rows_sent,
  input  logic         prior_discard,
  input  logic         cur_discard,
  input  logic         prior_framing,
  input  logic         cur_framing,
  output logic [31:0]  discarded_beats,
  output logic         framing_pulse,

  output logic         prd_valid,
  output logic [5:0]   prd_slot,
  output logic [3:0]   prd_col,
  output logic         krd_valid,
  output logic [4:0]   krd_slot,
  output logic [3:0]   krd_col,
  output logic         brd_valid,
  output logic [4:0]   brd_slot,
  output logic [3:0]   brd_col,
  output logic         sad_valid,
  output logic         sad_first,
  output logic         sad_last,
  output logic [4:0]   sad_offset,
  output logic         med_start,
  output logic [5:0]   med_row,
  output logic [3:0]   med_col,
  input  logic [6:0]   med_vy,
  output logic         wrp_valid,
  output logic [3:0]   wrp_t,
  output logic [8:0]   wrp_row,
  output logic [3:0]   wrp_col
);

  // START HANDSHAKE
  // The shadow set is copied at both edges of the two-cycle apply_ack. The
  // register file clears APPLY_PENDING at one of them, whatever the phase of
  // axil_clk, so every shadow write that lands before that clear is copied.
  logic start_prev;
  logic start_pending;
  logic pending_now;
  logic restart;          // CONTINUOUS was set at the last frame end
  logic first_frame;
  logic launch;
  logic go;
  logic take_copy;
  logic copy_now;
  logic copy_again;
  logic start_again;
  logic frame_end;

  // A reset of the AXI4-Lite domain clears START, and with it a frame queued
  // behind the running one.
  assign pending_now = (start_pending | (start_level & ~start_prev)) & ~axil_in_reset;
  assign go = ~frame_active & ~launch & (pending_now | restart);
  assign take_copy = apply_pending | first_frame;
  assign copy_now = (go & take_copy) | copy_again;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_prev <= 1'b1;
      start_pending <= 1'b0;
      restart <= 1'b0;
      first_frame <= 1'b1;
      launch <= 1'b0;
      copy_again <= 1'b0;
      start_again <= 1'b0;
      start_ack <= 1'b0;
      apply_ack <= 1'b0;
    end else begin
      start_prev <= start_level;
      start_pending <= pending_now & ~go;
      restart <= (frame_end & continuous) | (restart & ~go);
      first_frame <= first_frame & ~go;
      launch <= go;
      copy_again <= go & take_copy;
      start_again <= go & pending_now;
      start_ack <= (go & pending_now) | start_again;
      apply_ack <= copy_now;
    end
  end

  // ACTIVE CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_rows <= 10'd512;
      sad_shift <= 4'd8;
      bypass <= 1'b0;
    end else if (copy_now) begin
      frame_rows <= shd_frame_rows;
      sad_shift <= shd_sad_shift;
      bypass <= shd_bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_now) begin
      weights <= shd_weights;
    end
  end

  // FRAME STATUS
  // The 32-bit counters are split into halves, and the upper half takes the
  // carry of the lower one from a wide AND, to keep the carry chains short.
  // FRAME_COUNT counts from the registered frame end, one cycle later, so the
  // end compare does not feed the increment in the same cycle.
  logic        done_again;
  logic [31:0] cycle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_start <= 1'b0;
      done_again <= 1'b0;
      done_pulse <= 1'b0;
      frame_count <= 32'd0;
      frame_cycles <= 32'd0;
      cycle_count <= 32'd0;
    end else begin
      frame_active <= launch | (frame_active & ~frame_end);
      frame_start <= launch;
      done_again <= frame_end;
      done_pulse <= frame_end | done_again;
      frame_count[15:0] <= frame_count[15:0] + {15'd0, done_again};
      frame_count[31:16] <= frame_count[31:16] + {15'd0, done_again & (&frame_count[15:0])};
      if (frame_start) begin
        cycle_count <= 32'd0;
      end else begin
        cycle_count[15:0] <= cycle_count[15:0] + 16'd1;
        cycle_count[31:16] <= cycle_count[31:16] + {15'd0, &cycle_count[15:0]};
      end
      if (frame_end) begin
        frame_cycles <= cycle_count;
      end
    end
  end

  assign busy = frame_active;

  // STREAM EVENTS
  logic [1:0] discards;
  logic       discard_carry;
  logic       framing_again;

  assign discards = {prior_discard & cur_discard, prior_discard ^ cur_discard};
  assign discard_carry = (&discarded_beats[15:1]) & (discarded_beats[0] | discards[1]) & (discards != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      discarded_beats <= 32'd0;
    end else begin
      discarded_beats[15:0] <= discarded_beats[15:0] + {14'd0, discards};
      discarded_beats[31:16] <= discarded_beats[31:16] + {15'd0, discard_carry};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_again <= 1'b0;
      framing_pulse <= 1'b0;
    end else begin
      framing_again <= prior_framing | cur_framing;
      framing_pulse <= prior_framing | cur_framing | framing_again;
    end
  end

  // NEXT SLOT
  // These counters always describe the slot that starts next. The modulo
  // values track the unclamped base rows 8i-12, 8i-4, 8i-16 and 8i.
  logic [6:0] next_row;         // tile row of the next SAD
  logic [3:0] next_col;
  logic [5:0] next_prior_mod;   // (8i - 12) % 44
  logic [4:0] next_kern_mod;    // (8i - 4) % 28
  logic [6:0] next_warp_row;    // tile row of the next warp
  logic [3:0] next_warp_col;
  logic [5:0] next_walk_mod;    // (8i - 16) % 44
  logic [4:0] next_blend_mod;   // 8i % 28
  logic [4:0] lead;             // slots started, up to 18
  logic       sad_more;
  logic       warp_more;
  logic       warp_next;
  logic       begin_slot;

  assign sad_more = next_row != frame_rows[9:3];
  assign warp_more = next_warp_row != frame_rows[9:3];
  assign warp_next = warp_more & (lead == 5'd18);

  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      next_row <= 7'd0;
      next_col <= 4'd0;
      next_prior_mod <= 6'd32;
      next_kern_mod <= 5'd24;
      next_warp_row <= 7'd0;
      next_warp_col <= 4'd0;
      next_walk_mod <= 6'd28;
      next_blend_mod <= 5'd0;
      lead <= 5'd0;
    end else if (begin_slot) begin
      if (sad_more) begin
        next_col <= next_col + 4'd1;
        if (next_col == 4'd15) begin
          next_row <= next_row + 7'd1;
          next_prior_mod <= (next_prior_mod >= 6'd36) ? next_prior_mod - 6'd36 : next_prior_mod + 6'd8;
          next_kern_mod <= (next_kern_mod >= 5'd20) ? next_kern_mod - 5'd20 : next_kern_mod + 5'd8;
        end
      end
      if (warp_next) begin
        next_warp_col <= next_warp_col + 4'd1;
        if (next_warp_col == 4'd15) begin
          next_warp_row <= next_warp_row + 7'd1;
          next_walk_mod <= (next_walk_mod >= 6'd36) ? next_walk_mod - 6'd36 : next_walk_mod + 6'd8;
          next_blend_mod <= (next_blend_mod >= 5'd20) ? next_blend_mod - 5'd20 : next_blend_mod + 5'd8;
        end
      end
      if (lead != 5'd18) begin
        lead <= lead + 5'd1;
      end
    end
  end

  // START CONDITIONS
  // The row thresholds are registered from the next-slot counters. They are
  // stale in the frame_start cycle, where every strip still counts 0 rows.
  logic [9:0] prior_base;
  logic [9:0] kern_base;
  logic [9:0] prior_need;
  logic [9:0] kern_need;
  logic [9:0] sent_need;
  logic       sent_check;
  logic       sad_ready;
  logic       warp_ready;
  logic       slot_ready;
  logic       slot_run;
  logic [8:0] phase;

  assign prior_base = {next_row, 3'b000} + 10'd20;
  assign kern_base = {next_row, 3'b000} + 10'd12;

  always_ff @(posedge clk) begin
    prior_need <= (prior_base > frame_rows) ? frame_rows : prior_base;
    kern_need <= (kern_base > frame_rows) ? frame_rows : kern_base;
    sent_need <= {next_warp_row - 7'd1, 3'b000};
    sent_check <= (next_warp_col == 4'd0) && (next_warp_row >= 7'd2);
  end

  assign sad_ready = (bypass || prior_rows >= prior_need) && (cur_rows >= kern_need);
  assign warp_ready = rbuf_empty && (!sent_check || rows_sent >= sent_need);
  assign slot_ready = (sad_ready || !sad_more) && (warp_ready || !warp_next);
  assign begin_slot = frame_active & (sad_more | warp_more) & slot_ready
                      & (~slot_run | (phase == 9'd287));

  // SLOT PHASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_run <= 1'b0;
      phase <= 9'd0;
    end else if (begin_slot) begin
      slot_run <= 1'b1;
      phase <= 9'd0;
    end else if (slot_run) begin
      slot_run <= phase != 9'd287;
      phase <= phase + 9'd1;
    end
  end

  // CURRENT SLOT
  logic       sad_now;
  logic       warp_now;
  logic [3:0] tile_col;
  logic [5:0] warp_row;
  logic [3:0] warp_col;
  logic [5:0] walk_mod;
  logic [4:0] blend_mod;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sad_now <= 1'b0;
      warp_now <= 1'b0;
    end else if (begin_slot) begin
      sad_now <= sad_more;
      warp_now <= warp_next;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_slot) begin
      tile_col <= next_col;
      warp_row <= next_warp_row[5:0];
      warp_col <= next_warp_col;
      walk_mod <= next_walk_mod;
      blend_mod <= next_blend_mod;
    end
  end

  // PHASE DECODE
  // The phase counter runs one cycle ahead of the request registers, so a
  // request formed at phase c is issued in the next cycle as cycle c.
  logic       sad_phase;
  logic       warp_phase;
  logic       gap_phase;
  logic [3:0] row_index;
  logic [9:0] last_row;

  assign gap_phase = phase[8:4] == 5'd17;
  assign row_index = phase[3:0];
  assign sad_phase = slot_run & sad_now & ~gap_phase;
  assign warp_phase = slot_run & warp_now & gap_phase & (row_index <= 4'd8);

  always_ff @(posedge clk) begin
    last_row <= frame_rows - 10'd1;
  end

  // SAD ROW TRACKING
  // Each tracker holds an unclamped row and the slot of the clamped row. A
  // row below 0 reads slot 0, and a row past N-1 keeps the slot of N-1.
  logic signed [10:0] offset_y;    // 8i - 12 + a
  logic [5:0]         offset_slot;
  logic signed [10:0] prior_y;     // 8i - 12 + a + q
  logic [5:0]         prior_slot;
  logic signed [10:0] kern_base_y; // 8i - 4
  logic [4:0]         kern_base_slot;
  logic signed [10:0] kern_y;      // 8i - 4 + q
  logic [4:0]         kern_slot;
  logic [7:0]         row_less_two;
  logic [7:0]         row_less_one;
  logic [5:0]         offset_step;
  logic [5:0]         prior_step;
  logic [4:0]         kern_step;

  assign row_less_two = {1'b0, next_row} - 8'd2;
  assign row_less_one = {1'b0, next_row} - 8'd1;

  assign offset_step = offset_y[10] ? 6'd0 : (offset_slot == 6'd43) ? 6'd0 : offset_slot + 6'd1;
  assign prior_step = prior_y[10] ? 6'd0
                    : (prior_y[9:0] >= last_row) ? prior_slot
                    : (prior_slot == 6'd43) ? 6'd0 : prior_slot + 6'd1;
  assign kern_step = kern_y[10] ? 5'd0
                   : (kern_y[9:0] >= last_row) ? kern_slot
                   : (kern_slot == 5'd27) ? 5'd0 : kern_slot + 5'd1;

  always_ff @(posedge clk) begin
    if (begin_slot) begin
      offset_y <= {row_less_two, 3'b100};
      offset_slot <= (next_row < 7'd2) ? 6'd0 : next_prior_mod;
      prior_y <= {row_less_two, 3'b100};
      prior_slot <= (next_row < 7'd2) ? 6'd0 : next_prior_mod;
      kern_base_y <= {row_less_one, 3'b100};
      kern_base_slot <= (next_row == 7'd0) ? 5'd0 : next_kern_mod;
      kern_y <= {row_less_one, 3'b100};
      kern_slot <= (next_row == 7'd0) ? 5'd0 : next_kern_mod;
    end else if (row_index == 4'd15) begin
      offset_y <= offset_y + 11'sd1;
      offset_slot <= offset_step;
      prior_y <= offset_y + 11'sd1;
      prior_slot <= offset_step;
      kern_y <= kern_base_y;
      kern_slot <= kern_base_slot;
    end else begin
      prior_y <= prior_y + 11'sd1;
      prior_slot <= prior_step;
      kern_y <= kern_y + 11'sd1;
      kern_slot <= kern_step;
    end
  end

  // WARP ROW TRACKING
  // The warp rows start at 8i + iy with iy from -16 to 15. The tracker is
  // loaded with row 8i - 16 once med_vy is stable and climbs iy + 16 rows
  // with the same clamps, so no subtraction modulo 44 is needed.
  logic signed [10:0] walk_y;
  logic [5:0]         walk_slot;
  logic [4:0]         walk_left;
  logic [5:0]         walk_step;
  logic [6:0]         warp_row_less_two;
  logic [4:0]         blend_slot;

  assign warp_row_less_two = {1'b0, warp_row} - 7'd2;
  assign walk_step = walk_y[10] ? 6'd0
                   : (walk_y[9:0] >= last_row) ? walk_slot
                   : (walk_slot == 6'd43) ? 6'd0 : walk_slot + 6'd1;

  always_ff @(posedge clk) begin
    if (phase == 9'd100) begin
      walk_y <= {{1{warp_row_less_two[6]}}, warp_row_less_two, 3'b000};
      walk_slot <= (warp_row < 6'd2) ? 6'd0 : walk_mod;
      walk_left <= {~med_vy[6], med_vy[5:2]};
    end else if (walk_left != 5'd0 || gap_phase) begin
      walk_y <= walk_y + 11'sd1;
      walk_slot <= walk_step;
      if (walk_left != 5'd0) begin
        walk_left <= walk_left - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 9'd272) begin
      blend_slot <= blend_mod;
    end else begin
      blend_slot <= (blend_slot == 5'd27) ? 5'd0 : blend_slot + 5'd1;
    end
  end

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prd_valid <= 1'b0;
      krd_valid <= 1'b0;
      brd_valid <= 1'b0;
      sad_valid <= 1'b0;
      sad_first <= 1'b0;
      sad_last <= 1'b0;
      med_start <= 1'b0;
      wrp_valid <= 1'b0;
    end else begin
      prd_valid <= sad_phase | warp_phase;
      krd_valid <= sad_phase;
      brd_valid <= warp_phase & (row_index != 4'd0);
      sad_valid <= sad_phase;
      sad_first <= sad_phase & (row_index == 4'd0);
      sad_last <= sad_phase & (row_index == 4'd15);
      med_start <= slot_run & warp_now & (phase == 9'd64);
      wrp_valid <= warp_phase;
    end
  end

  always_ff @(posedge clk) begin
    prd_slot <= gap_phase ? walk_slot : prior_slot;
    prd_col <= gap_phase ? warp_col : tile_col;
    krd_slot <= kern_slot;
    brd_slot <= blend_slot;
    sad_offset <= phase[8:4];
    wrp_t <= row_index;
  end

  assign krd_col = tile_col;
  assign brd_col = warp_col;
  assign med_row = warp_row;
  assign med_col = warp_col;
  assign wrp_row = {warp_row, 3'b000};
  assign wrp_col = warp_col;

  // STRIP RELEASE
  // The lowest live rows move when the gap holding the warp of (i, 15) has
  // been issued, one cycle after the phase counter leaves it.
  logic       release_due;
  logic [5:0] release_row;
  logic       slots_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_due <= 1'b0;
    end else begin
      release_due <= slot_run & warp_now & (warp_col == 4'd15) & (phase == 9'd287);
    end
  end

  always_ff @(posedge clk) begin
    release_row <= warp_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      prior_low_row <= 10'd0;
      cur_low_row <= 10'd0;
    end else if (release_due) begin
      prior_low_row <= {1'b0, release_row, 3'b000};
      cur_low_row <= {release_row + 7'd1, 3'b000};
    end
  end

  // FRAME END
  // The comparison is registered, so the cycle count starts a cycle after
  // frame_start and still reads the cycles up to the one in which rows_sent
  // reached N.
  logic sent_all;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_all <= 1'b0;
    end else begin
      sent_all <= rows_sent == frame_rows;
    end
  end

  assign slots_done = ~slot_run & ~sad_more & ~warp_more;
  assign frame_end = frame_active & slots_done & sent_all;

endmodule
