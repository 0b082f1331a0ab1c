diff -ruN a/rtl/bayadere.sv b/rtl/bayadere.sv
--- a/rtl/bayadere.sv
+++ b/rtl/bayadere.sv
@@ -160,6 +160,7 @@
   logic         frame_start;
   logic         frame_active;
   logic [9:0]   prior_low_row;
+  logic [5:0]   prior_left_tile_row;
   logic [9:0]   cur_low_row;
   logic [9:0]   prior_rows;
   logic [9:0]   cur_rows;
@@ -216,6 +217,7 @@
     .frame_start     (frame_start),
     .frame_active    (frame_active),
     .prior_low_row   (prior_low_row),
+    .prior_left_tile_row (prior_left_tile_row),
     .cur_low_row     (cur_low_row),
     .prior_rows      (prior_rows),
     .cur_rows        (cur_rows),
@@ -284,6 +286,7 @@
     .frame_rows    (frame_rows),
     .bypass        (bypass),
     .low_row       (prior_low_row),
+    .left_tile_row (prior_left_tile_row),
     .rows_written  (prior_rows),
     .discard_pulse (prior_discard),
     .framing_pulse (prior_framing),
diff -ruN a/rtl/prior_strip.sv b/rtl/prior_strip.sv
--- a/rtl/prior_strip.sv
+++ b/rtl/prior_strip.sv
@@ -16,6 +16,7 @@
   input  logic [9:0]   frame_rows,
   input  logic         bypass,
   input  logic [9:0]   low_row,
+  input  logic [5:0]   left_tile_row,
   output logic [9:0]   rows_written,
   output logic         discard_pulse,
   output logic         framing_pulse,
@@ -146,17 +147,25 @@
   end
 
   // TREADY
-  // The next beat lands one or two places past the count, depending on the
-  // beat in the input register and on the beat taken now. Both cases are
-  // prepared from registers, so that TVALID only selects between them. The
-  // bound is the lower of the room limit and the frame's last row, so the
-  // stream closes after the 16N-th beat. It lags low_row by two cycles,
-  // which only delays a release.
-  logic stream_open;
-  logic fits_row;
-  logic fits_next_row;
-  logic ready_if_idle;
-  logic ready_if_taken;
+  // Room is counted in bursts of eight beats. Beats 0..7 of a row carry
+  // columns 0..63, which are released before columns 64..127, so each half
+  // has its own bound. The next beat lands one or two places past the count,
+  // depending on the beat in the input register and on the beat taken now.
+  // Both cases are prepared from registers, so that TVALID only selects
+  // between them. The room of a burst is judged at its first beat and only
+  // grows, so TREADY falls only after the eighth beat of a burst. The bounds
+  // are the lower of the room limit and the frame's last row, so the stream
+  // closes after the 16N-th beat.
+  logic       stream_open;
+  logic [9:0] left_room_last;
+  logic [9:0] left_bound;      // last row whose columns 0..63 may be taken now
+  logic       fits_row;
+  logic       fits_left;
+  logic       fits_next_left;
+  logic [4:0] beat_if_idle;    // next beat, counted from wr_beat, with its row carry
+  logic [4:0] beat_if_taken;
+  logic       ready_if_idle;
+  logic       ready_if_taken;
 
   always_ff @(posedge clk) begin
     last_row <= frame_rows - 10'd1;
@@ -164,11 +173,39 @@
     row_bound <= (room_last < last_row) ? room_last : last_row;
   end
 
+  assign left_room_last = {1'b0, left_tile_row, 3'b000} + 10'd43;
+
+  always_ff @(posedge clk) begin
+    left_bound <= (left_room_last < last_row) ? left_room_last : last_row;
+  end
+
   assign stream_open = frame_active & ~frame_start & ~bypass & (seeking | running);
   assign fits_row = wr_row <= row_bound;
-  assign fits_next_row = wr_row < row_bound;
-  assign ready_if_idle = (in_valid & row_end) ? fits_next_row : fits_row;
-  assign ready_if_taken = (in_valid ? wr_beat >= 4'd14 : row_end) ? fits_next_row : fits_row;
+  assign fits_left = wr_row <= left_bound;
+  assign fits_next_left = wr_row < left_bound;
+  assign beat_if_idle = {1'b0, wr_beat} + {4'd0, in_valid};
+  assign beat_if_taken = beat_if_idle + 5'd1;
+
+  // Past beat 15 the burst is the first of the next row
+  always_comb begin
+    if (beat_if_idle[4]) begin
+      ready_if_idle = fits_next_left;
+    end else if (beat_if_idle[3]) begin
+      ready_if_idle = fits_row;
+    end else begin
+      ready_if_idle = fits_left;
+    end
+  end
+
+  always_comb begin
+    if (beat_if_taken[4]) begin
+      ready_if_taken = fits_next_left;
+    end else if (beat_if_taken[3]) begin
+      ready_if_taken = fits_row;
+    end else begin
+      ready_if_taken = fits_left;
+    end
+  end
 
   always_ff @(posedge clk or negedge port_rst_n) begin
     if (!port_rst_n) begin
@@ -361,13 +398,20 @@
     logic [1:0]  rd_word;
     logic [31:0] capture_in;
 
+    logic        rd_skip;
+
     assign rd_word = col_prev[3:2] + {1'b0, next_group[b]};
 
+    // Tiles 14 and 15 would read words 0..3 past the right frame edge, which
+    // edge replication replaces. Columns 0..63 of a slot can be rewritten
+    // before those tiles retire, so those banks stay idle instead.
+    assign rd_skip = (rd_col == 4'd15 && b < 4) || (rd_col == 4'd14 && b < 2);
+
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         rd_en <= 1'b0;
       end else begin
-        rd_en <= rd_valid;
+        rd_en <= rd_valid & ~rd_skip;
       end
     end
 
diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -24,6 +24,7 @@
   output logic         frame_start,
   output logic         frame_active,
   output logic [9:0]   prior_low_row,
+  output logic [5:0]   prior_left_tile_row,
   output logic [9:0]   cur_low_row,
   input  logic [9:0]   prior_rows,
   input  logic [9:0]   cur_rows,
@@ -468,7 +469,8 @@
 
   // STRIP RELEASE
   // The lowest live rows move when the gap holding the warp of (i, 15) has
-  // been issued, one cycle after the phase counter leaves it.
+  // been issued, one cycle after the phase counter leaves it. Columns 0..63
+  // move at the gap of (i, 8).
   logic       release_due;
   logic [5:0] release_row;
   logic       slots_done;
@@ -495,6 +497,27 @@
     end
   end
 
+  // LEFT HALF RELEASE
+  // Columns 0..63 of the prior rows below 8i are last read by the warp of
+  // (i, 8), seven slots before the whole rows are released.
+  logic left_release_due;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      left_release_due <= 1'b0;
+    end else begin
+      left_release_due <= slot_run & warp_now & (warp_col == 4'd8) & (phase == 9'd287);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || launch) begin
+      prior_left_tile_row <= 6'd0;
+    end else if (left_release_due) begin
+      prior_left_tile_row <= release_row;
+    end
+  end
+
   // FRAME END
   // The comparison is registered, so the cycle count starts a cycle after
   // frame_start and still reads the cycles up to the one in which rows_sent
