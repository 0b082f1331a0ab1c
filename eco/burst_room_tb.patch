diff -ruN a/tb/bayadere_tb.sv b/tb/bayadere_tb.sv
--- a/tb/bayadere_tb.sv
+++ b/tb/bayadere_tb.sv
@@ -1347,6 +1347,263 @@
     end
   endtask
 
+  // PRIOR BURSTS OF EIGHT BEATS
+  // A burst is eight beats of the frame counted from TUSER, so the 16N-th beat
+  // ends one. In burst mode the prior source stands idle only between bursts,
+  // and a burst listed in burst_hold_at waits for the cycle given there.
+  bit     prior_bursts = 1'b0;
+  int     burst_gap_max = 0;    // idle cycles between bursts, drawn from 0 to this
+  longint burst_hold_at [int];  // first beat of a burst, cycle of its offer
+
+  initial begin : burst_source
+    int taken;
+    taken = 0;
+    forever begin
+      @(posedge clk);
+      if (prior_tvalid && prior_tready) begin
+        taken = prior_tuser ? 1 : taken + 1;
+        if (prior_bursts && taken % 8 == 0) begin
+          prior_hold_until = cycle + 1 + rand_below(burst_gap_max + 1);
+          if (burst_hold_at.exists(taken)) prior_hold_until = burst_hold_at[taken];
+        end
+      end
+    end
+  end
+
+  // TREADY falls only after the last beat of a burst, at any rate of the source
+  initial begin : burst_monitor
+    int  beat;    // last beat taken in the frame, -1 before TUSER
+    int  since;
+    bit  closed;
+    bit  was_closed;
+    bit  was_ready;
+    beat = -1;
+    since = 0;
+    was_closed = 1'b1;
+    was_ready = 1'b0;
+    forever begin
+      @(posedge clk);
+      if (!rst_n) since = 0;
+      else if (since < 1000000) since++;
+      closed = !rst_n || since <= 4;
+      if (monitors_on && !closed && !was_closed && was_ready && !prior_tready && beat >= 0 && beat % 8 != 7)
+        fail($sformatf("prior_tready fell after beat %0d of the frame, inside a burst of eight", beat));
+      if (prior_tvalid && prior_tready) beat = prior_tuser ? 0 : (beat >= 0 ? beat + 1 : -1);
+      if (closed) beat = -1;
+      was_closed = closed;
+      was_ready = prior_tready;
+    end
+  end
+
+  // ROOM AND RELEASES
+  // With fast streams and an always ready sink, no slot waits except for the
+  // reorder buffer after a warp, so the schedule follows from the port. Slot 0
+  // issues c = 0 two cycles after the cycle in which its rows are counted, and
+  // every slot that follows a warp starts three cycles late.
+  bit room_check = 1'b0;
+  int room_sizes [$];        // N of each frame the check follows, in order
+  bit room_late [$];         // that frame's DMA offers beat 0 of row 8i+36 in the gap of (i, 14)
+  int room_frames_before;    // frames_done before the first of them
+  int room_releases = 0;     // releases seen in their cycle
+
+  function automatic longint issue_287(longint first_slot, int slot);
+    return first_slot + 288 * slot + 3 * (slot > 18 ? slot - 18 : 0) + 287;
+  endfunction
+
+  function automatic int expected_releases(int n);
+    int count;
+    count = 0;
+    for (int i = 1; 8 * i + 36 <= n - 1; i++) count += 2;
+    return count;
+  endfunction
+
+  initial begin : room_monitor
+    int     frame, n, taken, cur_taken, left, low, beat, row, bound, judged;
+    string  half;
+    longint prior_rows_at, cur_rows_at, first_slot, left_at [64], right_at [64];
+    longint release_at [$];
+    int     release_beat [$];
+    int     release_tile [$];
+    bit     waiting;
+    frame = -1;
+    n = 0;
+    taken = -1;
+    forever begin
+      @(posedge clk);
+      if (!room_check) begin
+        frame = -1;
+        n = 0;
+        taken = -1;
+        continue;
+      end
+
+      // next frame, once the last one has left on the blend stream
+      if ((frame < 0 || (taken == 16 * n && frames_done > room_frames_before + frame)) && frame + 1 < room_sizes.size()) begin
+        frame++;
+        n = room_sizes[frame];
+        taken = -1;
+        cur_taken = -1;
+        prior_rows_at = -1;
+        cur_rows_at = -1;
+        first_slot = -1;
+        judged = -1;
+        release_at.delete();
+        release_beat.delete();
+        release_tile.delete();
+        burst_hold_at.delete();
+        waiting = 1'b0;
+      end
+      if (frame < 0) continue;
+
+      // lowest live rows of each half
+      left = 0;
+      low = 0;
+      if (first_slot >= 0) begin
+        for (int i = 0; i < n / 8; i++) begin
+          if (cycle >= left_at[i]) left = 8 * i;
+          if (cycle >= right_at[i]) low = 8 * i;
+        end
+      end
+
+      // room for the burst that TREADY offers to take, judged once a burst
+      if (prior_tready && taken >= 0 && taken % 8 == 0 && taken != judged) begin
+        judged = taken;
+        beat = taken % 16;
+        row = taken / 16;
+        half = beat < 8 ? "left" : "right";
+        bound = (beat < 8 ? left : low) + 43;
+        if (bound > n - 1) bound = n - 1;
+        if (taken >= 16 * n)
+          fail($sformatf("burst room: prior_tready is high after the 16N-th beat (N = %0d) before the frame has ended", n));
+        else if (row > bound)
+          fail($sformatf("burst room: prior_tready is high for beat %0d of row %0d, beyond the %s bound of row %0d",
+                         beat, row, half, bound));
+      end
+
+      // a waiting burst is taken in the cycle that the release gives
+      if (release_at.size() > 0 && cycle == release_at[0] - 1) begin
+        waiting = 1'b0;
+        if (taken != release_beat[0])
+          fail($sformatf("burst room: the stream is not waiting at beat %0d of row %0d in cycle %0d (%0d beats taken)",
+                         release_beat[0] % 16, release_beat[0] / 16, cycle, taken));
+        else if (prior_tready)
+          fail($sformatf("burst room: prior_tready rose before cycle %0d, for beat %0d of row %0d",
+                         release_at[0], release_beat[0] % 16, release_beat[0] / 16));
+        else
+          waiting = 1'b1;
+      end else if (release_at.size() > 0 && cycle == release_at[0]) begin
+        if (waiting && !prior_tready)
+          fail($sformatf("burst room: prior_tready did not rise in cycle %0d for beat %0d of row %0d, released by the warp of (%0d, %0d)",
+                         cycle, release_beat[0] % 16, release_beat[0] / 16, release_tile[0] / 16, release_tile[0] % 16));
+        else if (waiting)
+          room_releases++;
+        void'(release_at.pop_front());
+        void'(release_beat.pop_front());
+        void'(release_tile.pop_front());
+      end
+
+      // beats of the frame
+      if (prior_tvalid && prior_tready) begin
+        if (prior_tuser) taken = 1;
+        else if (taken >= 0) taken++;
+        if (taken == 16 * (n < 20 ? n : 20)) prior_rows_at = cycle;
+      end
+      if (cur_tvalid && cur_tready) begin
+        if (cur_tuser) cur_taken = 1;
+        else if (cur_taken >= 0) cur_taken++;
+        if (cur_taken == 16 * (n < 12 ? n : 12)) cur_rows_at = cycle;
+      end
+
+      // The left pointer holds from the cycle after the issue of c = 287 and
+      // the left bound from the next one, so a waiting burst is taken three
+      // cycles after that issue. The right bound lags by one cycle more.
+      if (first_slot < 0 && prior_rows_at >= 0 && cur_rows_at >= 0) begin
+        first_slot = (prior_rows_at + 2 > cur_rows_at + 3 ? prior_rows_at + 2 : cur_rows_at + 3) + 2;
+        for (int i = 0; i < n / 8; i++) begin
+          left_at[i] = issue_287(first_slot, 16 * i + 26) + 1;
+          right_at[i] = issue_287(first_slot, 16 * i + 33) + 1;
+          if (i >= 1 && 8 * i + 36 <= n - 1) begin
+            release_at.push_back(left_at[i] + 2);
+            release_beat.push_back(16 * (8 * i + 36));
+            release_tile.push_back(16 * i + 8);
+            release_at.push_back(right_at[i] + 3);
+            release_beat.push_back(16 * (8 * i + 36) + 8);
+            release_tile.push_back(16 * i + 15);
+
+            // Offered in the cycle that issues c = 271 of the gap of (i, 14),
+            // beat 0 of row 8i+36 reaches the bank pins together with the
+            // warp's read of row 8i-8 in the same slot, past the right edge.
+            if (room_late[frame]) burst_hold_at[16 * (8 * i + 36)] = issue_287(first_slot, 16 * i + 32) - 16;
+          end
+        end
+      end
+    end
+  end
+
+  // Fast streams fill the prior strip at every tile row, so the stream waits
+  // at both releases of the rows that the strip cannot yet hold. The late
+  // frame's prior is its current frame eight rows on, so that every warp
+  // reads eight rows up (a vector of -8 rows), and its DMA holds the first
+  // burst of row 8i+36 until the gap of (i, 14).
+  task automatic test_prior_bursts();
+    int   sizes [4] = '{16, 64, 64, 128};
+    int   counts [4] = '{2, 2, 1, 1};
+    bit   late [4] = '{1'b0, 1'b0, 1'b1, 1'b0};
+    int   expected, n, prior_img, cur_img, out_img, done_before, vy [9];
+    cfg_t c;
+    watchdog_cycles = cycle + 500000;
+    expected = 0;
+    prior_bursts = 1'b1;
+    burst_gap_max = 2;
+    room_frames_before = frames_done;
+    room_releases = 0;
+    room_sizes.delete();
+    room_late.delete();
+    room_check = 1'b1;
+    for (int s = 0; s < 4; s++) begin
+      n = sizes[s];
+      c = default_cfg(n);
+      done_before = frames_done;
+      prior_img = speckle_frame(n, seed + 7 + s, 0);
+      for (int k = 0; k < counts[s]; k++) begin
+        cur_img = speckle_frame(n, seed + 7 + s, k + 1);
+        if (late[s]) begin
+          for (int y = 0; y < n; y++)
+            for (int x = 0; x < 128; x++)
+              store.pool[prior_img][y][x] = store.pool[cur_img][y + 8 < n ? y + 8 : n - 1][x];
+          store.make_rows_distinct(prior_img, n);
+        end
+        out_img = store.make_output(prior_img, cur_img, c);
+        if (late[s]) begin
+          for (int i = 1; 8 * i + 36 <= n - 1; i++) begin
+            for (int m = 0; m < 9; m++) vy[m] = store.tile_vy[i - 1 + m / 3][13 + m % 3];
+            if (frame_store::median9(vy) != -32)
+              fail($sformatf("burst room: the warp of (%0d, 14) moves by %0d quarter rows, not -32", i, frame_store::median9(vy)));
+          end
+        end
+        load_frame(prior_img, cur_img, n);
+        void'(expect_frame(n, out_img, -1));
+        room_sizes.push_back(n);
+        room_late.push_back(late[s]);
+        expected += expected_releases(n);
+        prior_img = out_img;
+      end
+      write_config(c);
+      ctrl_cont = 1'b1;
+      start_frame();
+      wait_frames(done_before + counts[s] - 1, 100000 * counts[s], $sformatf("bursts at N = %0d", n));
+      wait_blend(blend_xfers + 16, 100000, $sformatf("bursts at N = %0d, last frame", n));
+      set_continuous(1'b0);
+      wait_frames(done_before + counts[s], 100000, $sformatf("bursts at N = %0d", n));
+      wait_idle($sformatf("bursts at N = %0d", n));
+    end
+    room_check = 1'b0;
+    prior_bursts = 1'b0;
+    info($sformatf("burst room: %0d of %0d releases taken in their cycle", room_releases, expected));
+    if (room_releases != expected)
+      fail($sformatf("burst room: %0d of %0d releases were taken in their cycle", room_releases, expected));
+  endtask
+
   // CURRENT OR PRIOR STREAM STARTING LATE
   task automatic test_late_current();
     cfg_t   c;
@@ -2646,7 +2903,7 @@
     info($sformatf("test %s seed %0d period %0.3f ns", test, seed, period_ns));
     case (test)
       "workload":       test_workload();
-      "frames":         test_frames();
+      "frames":         begin test_frames(); test_prior_bursts(); end
       "late_current":   test_late_current();
       "cases":          test_cases();
       "start_reset":    test_start_reset();
