module bayadere_tb;

  // REGISTER MAP
  localparam logic [11:0] A_ID        = 12'h000;
  localparam logic [11:0] A_CTRL      = 12'h004;
  localparam logic [11:0] A_STATUS    = 12'h008;
  localparam logic [11:0] A_IRQ_EN    = 12'h00C;
  localparam logic [11:0] A_ROWS      = 12'h010;
  localparam logic [11:0] A_SHIFT     = 12'h014;
  localparam logic [11:0] A_WEIGHT0   = 12'h018;
  localparam logic [11:0] A_DISCARDED = 12'h028;
  localparam logic [11:0] A_COUNT     = 12'h02C;
  localparam logic [11:0] A_CYCLES    = 12'h030;

  localparam logic [31:0] ID_VALUE = 32'h42415901;

  localparam logic [31:0] CTRL_START  = 32'h1;
  localparam logic [31:0] CTRL_APPLY  = 32'h2;
  localparam logic [31:0] CTRL_CONT   = 32'h4;
  localparam logic [31:0] CTRL_BYPASS = 32'h8;

  localparam logic [31:0] ST_BUSY    = 32'h01;
  localparam logic [31:0] ST_DONE    = 32'h02;
  localparam logic [31:0] ST_FRAMING = 32'h04;
  localparam logic [31:0] ST_CONFIG  = 32'h08;
  localparam logic [31:0] ST_CORE    = 32'h10;
  localparam logic [31:0] ST_APPLY   = 32'h20;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] ABORT  = 2'b11;  // bench marker: the transfer was cut by an AXI4-Lite reset

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic        user;
  } beat_t;

  typedef struct {
    int           n;
    int           shift;
    logic [127:0] weights;
    bit           bypass;
  } cfg_t;

  typedef struct {
    int id;
    int n;
    int img_a;
    int img_b;  // second acceptable image, or -1
  } expect_t;

  // CLOCKS
  real    period_ns;
  logic   clk = 1'b0;
  logic   axil_clk = 1'b0;
  longint cycle = 0;  // number of the last rising clk edge; axil_clk rises on odd ones
  realtime edge_time = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      edge_time = $realtime;
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Inputs change an eighth of a cycle after the edge. Nonblocking writes at
  // the edge itself can reach the design's flops in the same time step.
  task automatic drive_point();
    if ($realtime == edge_time) #(period_ns / 8.0);
  endtask

  // DUT
  logic        rst_n;
  logic        axil_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [63:0] cur_tdata;
  logic        cur_tvalid;
  logic        cur_tready;
  logic        cur_tlast;
  logic        cur_tuser;
  logic [63:0] prior_tdata;
  logic        prior_tvalid;
  logic        prior_tready;
  logic        prior_tlast;
  logic        prior_tuser;
  logic [63:0] blend_tdata;
  logic        blend_tvalid;
  logic        blend_tready;
  logic        blend_tlast;
  logic        blend_tuser;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        irq;

  bayadere dut (.*);

  // BENCH STATE
  string  test;
  int     seed;
  int     errors = 0;
  int     messages = 0;
  longint watchdog_cycles = 2000000;
  bit     monitors_on = 1'b0;

  function automatic void fail(string msg);
    errors++;
    if (messages < 60) $display("BENCH FAIL [cycle %0d] %s", cycle, msg);
    messages++;
  endfunction

  function automatic void info(string msg);
    $display("INFO [cycle %0d] %s", cycle, msg);
  endfunction

  task automatic finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test);
    $finish;
  endtask

  initial begin
    #1;
    forever begin
      #(period_ns * 20000.0);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle));
        finish_bench();
      end
    end
  end

  // FRAMES AND REFERENCE
  // The image store and the reference sit in a class so that the simulator
  // compiles them once instead of expanding them at every call.
  localparam int NPOOL = 48;
  localparam int MAXN = 512;

  class frame_store;
    static function int unsigned mix(int unsigned value);
      int unsigned h;
      h = value;
      h = h ^ (h >> 16);
      h = h * 32'h7feb352d;
      h = h ^ (h >> 15);
      h = h * 32'h846ca68b;
      h = h ^ (h >> 16);
      return h;
    endfunction

    static function int unsigned hash3(int a, int b, int c);
      return mix(mix(mix(a ^ 32'h2545f491) + b) + c);
    endfunction

    // IMAGE STORE
    logic [7:0] pool [NPOOL][MAXN][128];
    int         pool_next = 0;

    function int new_image();
      int k;
      k = pool_next;
      pool_next = (pool_next + 1) % NPOOL;
      return k;
    endfunction

    static function int clampi(int value, int low, int high);
      if (value < low) return low;
      if (value > high) return high;
      return value;
    endfunction

    static function int absi(int value);
      return value < 0 ? -value : value;
    endfunction

    function logic [63:0] beat_data(int img, int row, int b);
      logic [63:0] d;
      for (int s = 0; s < 8; s++) d[8*s +: 8] = pool[img][row][8*b + s];
      return d;
    endfunction

    function void copy_image(int dst, int src, int n);
      for (int y = 0; y < n; y++)
        for (int x = 0; x < 128; x++)
          pool[dst][y][x] = pool[src][y][x];
    endfunction

    // SPECKLE FRAMES
    // Fully developed speckle is approximated by the magnitude of two sums of
    // hashed samples over 2x2 cells, which gives grains of about two samples.
    static function int speckle(int yy, int xx, int seed_value);
      int re, im, m, gain;
      int unsigned h;
      re = 0;
      im = 0;
      for (int dy = 0; dy < 2; dy++) begin
        for (int dx = 0; dx < 2; dx++) begin
          h = hash3(yy + dy, xx + dx, seed_value);
          re += int'(h & 255) + int'((h >> 8) & 255) - 255;
          im += int'((h >> 16) & 255) + int'((h >> 24) & 255) - 255;
        end
      end
      re = absi(re);
      im = absi(im);
      m = re > im ? re + im / 2 : im + re / 2;
      gain = (((yy >>> 5) + (xx >>> 4)) % 3 == 0) ? 170 : 100;
      return clampi((m * gain) >>> 9, 0, 255);
    endfunction

    // Lateral motion points away from the centre line, toward both edges.
    static function int motion_x(int y, int x);
      int speed;
      speed = 4 + ((y >> 6) * 3) % 11;
      return x < 64 ? -speed : speed;
    endfunction

    static function int motion_y(int y, int x);
      int table_y [8] = '{6, -10, 17, -22, 28, -3, 12, -28};
      return table_y[((x >> 4) + (y >> 6)) & 7];
    endfunction

    // Frame t of a tissue moving by the fields above, in quarter samples.
    function void gen_speckle(int img, int n, int seed_value, int t, int noise);
      int y4, x4, yi, xi, fy, fx, a, b, c, d, v;
      for (int y = 0; y < n; y++) begin
        for (int x = 0; x < 128; x++) begin
          y4 = 4 * y - t * motion_y(y, x);
          x4 = 4 * x - t * motion_x(y, x);
          yi = y4 >>> 2;
          xi = x4 >>> 2;
          fy = y4 & 3;
          fx = x4 & 3;
          a = speckle(yi, xi, seed_value);
          b = speckle(yi, xi + 1, seed_value);
          c = speckle(yi + 1, xi, seed_value);
          d = speckle(yi + 1, xi + 1, seed_value);
          v = ((4 - fy) * (4 - fx) * a + (4 - fy) * fx * b + fy * (4 - fx) * c + fy * fx * d + 8) >>> 4;
          if (noise != 0) v += int'(hash3(y * 131 + x, t, seed_value + 7) % 9) - 4;
          pool[img][y][x] = 8'(clampi(v, 0, 255));
        end
      end
      make_rows_distinct(img, n);
    endfunction

    // Rows must differ, so that a slot read too early or too late shows.
    function void make_rows_distinct(int img, int n);
      int unsigned row_hash [MAXN];
      bit same;
      for (int y = 0; y < n; y++) begin
        do begin
          row_hash[y] = 0;
          for (int x = 0; x < 128; x++) row_hash[y] = mix(row_hash[y] + pool[img][y][x]);
          same = 1'b0;
          for (int k = 0; k < y; k++) if (row_hash[k] == row_hash[y]) same = 1'b1;
          if (same) pool[img][y][y % 128] = pool[img][y][y % 128] + 8'd1;
        end while (same);
      end
    endfunction

    function void gen_pattern(int img, int n, int kind, int seed_value);
      for (int y = 0; y < n; y++)
        for (int x = 0; x < 128; x++)
          case (kind)
            0: pool[img][y][x] = 8'd77;
            1: pool[img][y][x] = ((x + seed_value) % 2 == 0) ? 8'd0 : 8'd200;
            default: pool[img][y][x] = 8'(hash3(y, x, seed_value));
          endcase
    endfunction

    // REFERENCE
    static function int quarter_fraction(int sm, int sp, int s0);
      int num, den, mag, q;
      num = sm - sp;
      den = sm + sp - 2 * s0;
      if (den == 0) return 0;
      mag = absi(num);
      if (4 * mag >= 3 * den) q = 2;
      else if (4 * mag >= den) q = 1;
      else q = 0;
      return num < 0 ? -q : q;
    endfunction

    static function int median9(int v [9]);
      int s [9];
      int t;
      s = v;
      for (int i = 1; i < 9; i++) begin
        for (int k = i; k > 0 && s[k - 1] > s[k]; k--) begin
          t = s[k];
          s[k] = s[k - 1];
          s[k - 1] = t;
        end
      end
      return s[4];
    endfunction

    // Variable loop bounds keep the compiler from unrolling the reference.
    int span8 = 8;
    int span9 = 9;
    int span16 = 16;
    int span17 = 17;
    int span24 = 24;
    int span32 = 32;

    int tile_vx [64][16];
    int tile_vy [64][16];
    int tile_index [64][16];

    function void reference(int p, int c, int o, cfg_t cfg);
      int n, rows, s, best_sad, best_a, best_l, dx, dy, qx, qy, mvx, mvy, ix, iy, fx, fy, ww, a;
      int yy, xx, ya, yb, xa, xb, wa, wb, wc, wd;
      int kernel [16][16];
      int window [32][24];
      int sad [17][9];
      int vxs [9];
      int vys [9];
      bit better;
      n = cfg.n;
      rows = n / 8;
      if (cfg.bypass) begin
        copy_image(o, c, n);
        return;
      end

      // motion search and refinement
      for (int i = 0; i < rows; i++) begin
        for (int j = 0; j < 16; j++) begin
          for (int q = 0; q < span16; q++)
            for (int m = 0; m < span16; m++)
              kernel[q][m] = int'(pool[c][clampi(8*i - 4 + q, 0, n - 1)][clampi(8*j - 4 + m, 0, 127)]);
          for (int r = 0; r < span32; r++)
            for (int m = 0; m < span24; m++)
              window[r][m] = int'(pool[p][clampi(8*i - 12 + r, 0, n - 1)][clampi(8*j - 8 + m, 0, 127)]);
          for (int ao = 0; ao < span17; ao++) begin
            for (int l = 0; l < span9; l++) begin
              s = 0;
              for (int q = 0; q < span16; q++)
                for (int m = 0; m < span16; m++)
                  s += absi(kernel[q][m] - window[q + ao][m + l]);
              sad[ao][l] = s;
            end
          end
          best_sad = sad[0][0];
          best_a = 0;
          best_l = 0;
          for (int ao = 0; ao < span17; ao++) begin
            for (int l = 0; l < span9; l++) begin
              if (sad[ao][l] != best_sad) better = sad[ao][l] < best_sad;
              else if (absi(l - 4) + absi(ao - 8) != absi(best_l - 4) + absi(best_a - 8))
                better = absi(l - 4) + absi(ao - 8) < absi(best_l - 4) + absi(best_a - 8);
              else if (ao != best_a) better = ao < best_a;
              else better = l < best_l;
              if (better) begin
                best_sad = sad[ao][l];
                best_a = ao;
                best_l = l;
              end
            end
          end
          dx = best_l - 4;
          dy = best_a - 8;
          qx = (absi(dx) == 4) ? 0 : quarter_fraction(sad[best_a][best_l - 1], sad[best_a][best_l + 1], best_sad);
          qy = (absi(dy) == 8) ? 0 : quarter_fraction(sad[best_a - 1][best_l], sad[best_a + 1][best_l], best_sad);
          tile_vx[i][j] = 4 * dx + qx;
          tile_vy[i][j] = 4 * dy + qy;
          tile_index[i][j] = (best_sad >> cfg.shift) > 15 ? 15 : (best_sad >> cfg.shift);
        end
      end

      // median, warp and blend
      for (int i = 0; i < rows; i++) begin
        for (int j = 0; j < 16; j++) begin
          for (int di = 0; di < 3; di++) begin
            for (int dj = 0; dj < 3; dj++) begin
              vxs[3*di + dj] = tile_vx[clampi(i + di - 1, 0, rows - 1)][clampi(j + dj - 1, 0, 15)];
              vys[3*di + dj] = tile_vy[clampi(i + di - 1, 0, rows - 1)][clampi(j + dj - 1, 0, 15)];
            end
          end
          mvx = median9(vxs);
          mvy = median9(vys);
          ix = mvx >>> 2;
          iy = mvy >>> 2;
          fx = mvx & 3;
          fy = mvy & 3;
          a = int'(cfg.weights[8*tile_index[i][j] +: 8]);
          for (int u = 0; u < span8; u++) begin
            for (int x = 0; x < span8; x++) begin
              yy = 8*i + u;
              xx = 8*j + x;
              ya = clampi(yy + iy, 0, n - 1);
              yb = clampi(yy + iy + 1, 0, n - 1);
              xa = clampi(xx + ix, 0, 127);
              xb = clampi(xx + ix + 1, 0, 127);
              wa = int'(pool[p][ya][xa]);
              wb = int'(pool[p][ya][xb]);
              wc = int'(pool[p][yb][xa]);
              wd = int'(pool[p][yb][xb]);
              ww = ((4 - fy) * (4 - fx) * wa + (4 - fy) * fx * wb + fy * (4 - fx) * wc + fy * fx * wd + 8) >>> 4;
              pool[o][yy][xx] = 8'((a * ww + (256 - a) * int'(pool[c][yy][xx]) + 128) >>> 8);
            end
          end
        end
      end
    endfunction

    function int make_output(int p, int c, cfg_t cfg);
      int o;
      o = new_image();
      reference(p, c, o, cfg);
      return o;
    endfunction

    function void set_beat(int img, int row, int b, logic [63:0] data);
      for (int s = 0; s < 8; s++) pool[img][row][8*b + s] = data[8*s +: 8];
    endfunction

  endclass

  frame_store store = new;

  int unsigned rng = 32'h1234567;

  function automatic int rand_below(int limit);
    rng = frame_store::mix(rng + 32'h9e3779b9);
    return int'(rng % limit);
  endfunction

  function automatic logic [127:0] ramp_weights(int first, int step);
    logic [127:0] w;
    for (int e = 0; e < 16; e++) w[8*e +: 8] = 8'(frame_store::clampi(first + step * e, 0, 255));
    return w;
  endfunction

  function automatic cfg_t default_cfg(int n);
    cfg_t c;
    c.n = n;
    c.shift = 8;
    c.weights = ramp_weights(224, -12);
    c.bypass = 1'b0;
    return c;
  endfunction

  // STREAM SOURCES
  beat_t  cur_q[$];
  beat_t  prior_q[$];
  int     cur_gap_pct = 0;
  int     prior_gap_pct = 0;
  longint cur_hold_until = 0;    // first edge at which the head beat may move
  longint prior_hold_until = 0;
  bit     cur_drop = 1'b0;       // withdraw the presented beat (upstream restart)
  bit     prior_drop = 1'b0;

  function automatic void push_frame(bit to_prior, int img, int n, int drop_beat);
    beat_t x;
    for (int b = 0; b < 16 * n; b++) begin
      if (b == drop_beat) continue;
      x.data = store.beat_data(img, b / 16, b % 16);
      x.last = (b % 16 == 15);
      x.user = (b == 0);
      if (to_prior) prior_q.push_back(x);
      else cur_q.push_back(x);
    end
  endfunction

  function automatic void flush_sources();
    cur_q.delete();
    prior_q.delete();
    cur_drop = 1'b1;
    prior_drop = 1'b1;
  endfunction

  initial begin : cur_source
    bit moved;
    cur_tvalid = 1'b0;
    cur_tdata = '0;
    cur_tlast = 1'b0;
    cur_tuser = 1'b0;
    forever begin
      @(posedge clk);
      if (cur_tvalid && cur_tready && cur_q.size() > 0 && !cur_drop) void'(cur_q.pop_front());
      moved = cur_tvalid && cur_tready;
      drive_point();
      if (cur_drop) begin
        cur_tvalid = 1'b0;
        cur_drop = 1'b0;
      end else if (cur_tvalid && !moved) begin
        // AXI4-Stream: a presented beat stays until it moves
      end else if (cur_q.size() > 0 && cycle + 1 >= cur_hold_until && rand_below(100) >= cur_gap_pct) begin
        cur_tvalid = 1'b1;
        cur_tdata = cur_q[0].data;
        cur_tlast = cur_q[0].last;
        cur_tuser = cur_q[0].user;
      end else begin
        cur_tvalid = 1'b0;
      end
    end
  end

  initial begin : prior_source
    bit moved;
    prior_tvalid = 1'b0;
    prior_tdata = '0;
    prior_tlast = 1'b0;
    prior_tuser = 1'b0;
    forever begin
      @(posedge clk);
      if (prior_tvalid && prior_tready && prior_q.size() > 0 && !prior_drop) void'(prior_q.pop_front());
      moved = prior_tvalid && prior_tready;
      drive_point();
      if (prior_drop) begin
        prior_tvalid = 1'b0;
        prior_drop = 1'b0;
      end else if (prior_tvalid && !moved) begin
      end else if (prior_q.size() > 0 && cycle + 1 >= prior_hold_until && rand_below(100) >= prior_gap_pct) begin
        prior_tvalid = 1'b1;
        prior_tdata = prior_q[0].data;
        prior_tlast = prior_q[0].last;
        prior_tuser = prior_q[0].user;
      end else begin
        prior_tvalid = 1'b0;
      end
    end
  end

  // BLEND SINK AND CHECKER
  expect_t exp_q[$];
  int      frame_ids = 0;
  int      rx_in_frame = 0;
  bit      chk_ok_a;
  bit      chk_ok_b;
  int      frames_done = 0;
  int      frame_choice[$];      // 0: first image, 1: second image, 2: both equal
  longint  frame_last_cycle[$];
  int      sink_random_pct = 0;
  longint  sink_hold_from = -1;
  longint  sink_hold_to = -1;
  longint  sink_block_at = -1;   // hold TREADY low once blend_xfers reaches this
  longint  sink_release = 0;     // edge at which a held beat may move
  bit      sink_enable = 1'b0;

  function automatic int expect_frame(int n, int img_a, int img_b);
    expect_t e;
    e.id = frame_ids++;
    e.n = n;
    e.img_a = img_a;
    e.img_b = img_b;
    exp_q.push_back(e);
    return e.id;
  endfunction

  // A core reset aborts the frame on the blend stream.
  function automatic void abort_expected();
    if (exp_q.size() > 0) begin
      info($sformatf("frame %0d aborted after %0d output beats", exp_q[0].id, rx_in_frame));
      void'(exp_q.pop_front());
    end
    rx_in_frame = 0;
  endfunction

  function automatic void check_beat(logic [63:0] data, logic last, logic user);
    expect_t     e;
    int          row, b;
    logic [63:0] da, db;
    if (exp_q.size() == 0) begin
      fail($sformatf("unexpected output beat %016h (last %0d user %0d) with no frame running", data, last, user));
      return;
    end
    e = exp_q[0];
    row = rx_in_frame / 16;
    b = rx_in_frame % 16;
    if (rx_in_frame == 0) begin
      chk_ok_a = 1'b1;
      chk_ok_b = (e.img_b >= 0);
    end
    if (user != (rx_in_frame == 0) || last != (b == 15))
      fail($sformatf("frame %0d row %0d beat %0d: tuser %0d tlast %0d, expected %0d %0d",
                     e.id, row, b, user, last, rx_in_frame == 0, b == 15));
    da = store.beat_data(e.img_a, row, b);
    db = (e.img_b >= 0) ? store.beat_data(e.img_b, row, b) : da;
    if (e.img_b < 0) begin
      if (data != da) fail($sformatf("frame %0d row %0d beat %0d: got %016h expected %016h", e.id, row, b, data, da));
      chk_ok_a = chk_ok_a && (data == da);
    end else begin
      if (chk_ok_a || chk_ok_b) begin
        chk_ok_a = chk_ok_a && (data == da);
        chk_ok_b = chk_ok_b && (data == db);
        if (!chk_ok_a && !chk_ok_b)
          fail($sformatf("frame %0d row %0d beat %0d: got %016h expected %016h (old table) or %016h (new table) for the whole frame",
                         e.id, row, b, data, da, db));
      end
    end
    rx_in_frame++;
    if (rx_in_frame == 16 * e.n) begin
      frame_choice.push_back(chk_ok_a && chk_ok_b ? 2 : (chk_ok_a ? 0 : 1));
      frame_last_cycle.push_back(cycle);
      frames_done++;
      rx_in_frame = 0;
      void'(exp_q.pop_front());
    end
  endfunction

  longint blend_xfers = 0;

  initial begin : blend_sink
    bit ready;
    blend_tready = 1'b0;
    forever begin
      @(posedge clk);
      if (monitors_on && blend_tvalid && blend_tready) begin
        blend_xfers++;
        check_beat(blend_tdata, blend_tlast, blend_tuser);
      end
      drive_point();
      ready = sink_enable;
      if (sink_random_pct > 0 && rand_below(100) < sink_random_pct) ready = 1'b0;
      if (cycle + 1 >= sink_hold_from && cycle + 1 < sink_hold_to) ready = 1'b0;
      if (sink_block_at >= 0 && blend_xfers >= sink_block_at && cycle + 1 < sink_release) ready = 1'b0;
      blend_tready = ready;
    end
  end

  // STREAM PORT MONITOR
  longint cur_xfers = 0;
  longint prior_xfers = 0;
  longint cur_last_cycle = 0;
  longint cur_first_cycle = -1;
  int     cur_index = -1;     // beat index in the frame, counted from TUSER
  int     prior_index = -1;
  int     core_since = 0;
  bit     prior_must_idle = 1'b0;
  bit     prev_prior_ready = 1'b0;
  bit     prev_core_reset = 1'b1;
  bit     prev_blend_wait = 1'b0;
  logic [65:0] prev_blend_beat;

  initial begin : stream_monitor
    bit closed;
    forever begin
      @(posedge clk);
      if (!rst_n) core_since = 0;
      else if (core_since < 1000000) core_since++;
      closed = !rst_n || core_since <= 4;
      if (monitors_on) begin
        if (closed && cur_tvalid && cur_tready) fail("current stream accepted a beat during a core reset or within four cycles of its release");
        if (closed && prior_tvalid && prior_tready) fail("prior stream accepted a beat during a core reset or within four cycles of its release");
        if (closed && blend_tvalid && blend_tready) fail("blend stream moved a beat during a core reset or within four cycles of its release");
        if (prior_must_idle && prior_tready) fail("prior_tready is high while BYPASS frames run");

        // bursts of eight prior beats are never cut
        if (!closed && !prev_core_reset && prev_prior_ready && !prior_tready && prior_tvalid &&
            prior_index >= 0 && prior_index % 8 != 7)
          fail($sformatf("prior_tready fell with prior_tvalid high after frame beat %0d, inside a burst of eight", prior_index));

        // TVALID of blend never falls before its beat moves
        if (!closed && !prev_core_reset && prev_blend_wait &&
            (!blend_tvalid || {blend_tdata, blend_tlast, blend_tuser} != prev_blend_beat))
          fail($sformatf("blend beat changed or was withdrawn before it moved: %018h became valid %0d %018h",
                         prev_blend_beat, blend_tvalid, {blend_tdata, blend_tlast, blend_tuser}));
      end

      if (cur_tvalid && cur_tready) begin
        cur_xfers++;
        cur_last_cycle = cycle;
        if (cur_first_cycle < 0) cur_first_cycle = cycle;
        if (cur_tuser) cur_index = 0;
        else if (cur_index >= 0) cur_index++;
      end
      if (prior_tvalid && prior_tready) begin
        prior_xfers++;
        if (prior_tuser) prior_index = 0;
        else if (prior_index >= 0) prior_index++;
      end
      if (closed) begin
        cur_index = -1;
        prior_index = -1;
      end
      prev_prior_ready = prior_tready;
      prev_core_reset = closed;
      prev_blend_wait = blend_tvalid && !blend_tready;
      prev_blend_beat = {blend_tdata, blend_tlast, blend_tuser};
    end
  end

  // AXI4-LITE PORT MONITOR
  int axil_since = 0;

  initial begin : axil_monitor
    bit closed;
    bit prev_b_wait;
    bit prev_r_wait;
    bit prev_closed;
    logic [33:0] prev_r;
    logic [1:0]  prev_b;
    prev_b_wait = 1'b0;
    prev_r_wait = 1'b0;
    prev_closed = 1'b1;
    forever begin
      @(posedge axil_clk);
      if (!axil_rst_n) axil_since = 0;
      else if (axil_since < 1000000) axil_since++;
      closed = !axil_rst_n || axil_since <= 4;
      if (monitors_on) begin
        if (closed && s_axil_awvalid && s_axil_awready) fail("AW accepted during an AXI4-Lite reset or within four cycles of its release");
        if (closed && s_axil_wvalid && s_axil_wready) fail("W accepted during an AXI4-Lite reset or within four cycles of its release");
        if (closed && s_axil_arvalid && s_axil_arready) fail("AR accepted during an AXI4-Lite reset or within four cycles of its release");
        if (closed && s_axil_bvalid && s_axil_bready) fail("B moved during an AXI4-Lite reset or within four cycles of its release");
        if (closed && s_axil_rvalid && s_axil_rready) fail("R moved during an AXI4-Lite reset or within four cycles of its release");
        if (!closed && !prev_closed && prev_b_wait && (!s_axil_bvalid || s_axil_bresp != prev_b))
          fail("BVALID fell or BRESP changed before the response moved");
        if (!closed && !prev_closed && prev_r_wait && (!s_axil_rvalid || {s_axil_rdata, s_axil_rresp} != prev_r))
          fail("RVALID fell or RDATA changed before the response moved");
      end
      prev_closed = closed;
      prev_b_wait = s_axil_bvalid && !s_axil_bready;
      prev_r_wait = s_axil_rvalid && !s_axil_rready;
      prev_b = s_axil_bresp;
      prev_r = {s_axil_rdata, s_axil_rresp};
    end
  end

  // AXI4-LITE MASTER
  longint last_aw_cycle = 0;
  longint last_w_cycle = 0;
  longint last_write_cycle = 0;  // later of the AW and W handshakes
  longint last_b_cycle = 0;
  longint last_ar_cycle = 0;
  int     write_count = 0;
  int     bready_delay = 0;      // axil_clk cycles with BREADY low after a write's handshakes

  task automatic write_body(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [1:0] resp);
    bit aw_done, w_done, aw_now, w_now;
    int guard;
    aw_done = 1'b0;
    w_done = 1'b0;
    guard = 0;
    resp = ABORT;
    drive_point();
    s_axil_awaddr = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (!(aw_done && w_done)) begin
      @(posedge axil_clk);
      aw_now = s_axil_awvalid && s_axil_awready;
      w_now = s_axil_wvalid && s_axil_wready;
      if (s_axil_bvalid && axil_rst_n) fail("BVALID before both write address and data arrived");
      drive_point();
      if (!axil_rst_n) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        return;
      end
      if (aw_now) begin
        aw_done = 1'b1;
        last_aw_cycle = cycle;
        s_axil_awvalid = 1'b0;
      end
      if (w_now) begin
        w_done = 1'b1;
        last_w_cycle = cycle;
        s_axil_wvalid = 1'b0;
      end
      if (++guard > 500) begin
        fail($sformatf("write to %03h not accepted", addr));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        return;
      end
    end
    last_write_cycle = last_aw_cycle > last_w_cycle ? last_aw_cycle : last_w_cycle;
    write_count++;
    guard = 0;
    if (bready_delay > 0) begin
      s_axil_bready = 1'b0;
      repeat (bready_delay) begin
        @(posedge axil_clk);
        if (!axil_rst_n) return;
      end
      drive_point();
      s_axil_bready = 1'b1;
    end
    do begin
      @(posedge axil_clk);
      if (!axil_rst_n) begin
        drive_point();
        s_axil_bready = 1'b0;
        return;
      end
      if (++guard > 500) begin
        fail($sformatf("no write response from %03h", addr));
        drive_point();
        s_axil_bready = 1'b0;
        return;
      end
    end while (!s_axil_bvalid);
    resp = s_axil_bresp;
    last_b_cycle = cycle;
    drive_point();
    s_axil_bready = 1'b0;
  endtask

  task automatic read_body(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int guard;
    guard = 0;
    resp = ABORT;
    data = '0;
    drive_point();
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    do begin
      @(posedge axil_clk);
      if (!axil_rst_n) begin
        drive_point();
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        return;
      end
      if (++guard > 500) begin
        fail($sformatf("read of %03h not accepted", addr));
        drive_point();
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        return;
      end
    end while (!s_axil_arready);
    last_ar_cycle = cycle;
    drive_point();
    s_axil_arvalid = 1'b0;
    guard = 0;
    do begin
      @(posedge axil_clk);
      if (!axil_rst_n) begin
        drive_point();
        s_axil_rready = 1'b0;
        return;
      end
      if (++guard > 500) begin
        fail($sformatf("no read data from %03h", addr));
        drive_point();
        s_axil_rready = 1'b0;
        return;
      end
    end while (!s_axil_rvalid);
    data = s_axil_rdata;
    resp = s_axil_rresp;
    drive_point();
    s_axil_rready = 1'b0;
  endtask

  // one channel of a write first, the other a number of cycles after it
  task automatic write_apart_body(input logic [11:0] addr, input logic [31:0] data, input bit address_first,
                                  input int gap, output logic [1:0] resp);
    int guard;
    resp = ABORT;
    for (int phase = 0; phase < 2; phase++) begin
      drive_point();
      s_axil_bready = 1'b1;
      if (address_first == (phase == 0)) begin
        s_axil_awaddr = addr;
        s_axil_awvalid = 1'b1;
      end else begin
        s_axil_wdata = data;
        s_axil_wstrb = 4'hF;
        s_axil_wvalid = 1'b1;
      end
      guard = 0;
      do begin
        @(posedge axil_clk);
        if (s_axil_bvalid) fail("BVALID before both write address and data arrived");
        if (++guard > 500) begin
          fail($sformatf("split write to %03h not accepted", addr));
          return;
        end
      end while (!((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready)));
      drive_point();
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      if (phase == 0) begin
        repeat (gap) begin
          @(posedge axil_clk);
          if (s_axil_bvalid) fail("BVALID before both write address and data arrived");
        end
      end
    end
    guard = 0;
    do begin
      @(posedge axil_clk);
      if (++guard > 500) begin
        fail($sformatf("no write response from %03h", addr));
        break;
      end
    end while (!s_axil_bvalid);
    resp = s_axil_bresp;
    drive_point();
    s_axil_bready = 1'b0;
  endtask

  // BUS SERVERS
  // Every access goes through one write and one read process, so that the
  // handshake code is built once and not at each of several hundred calls.
  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    bit          apart;
    bit          address_first;
    int          gap;
  } write_request_t;

  write_request_t write_requests[$];
  logic [11:0]    read_requests[$];
  logic [1:0]     write_results [int];
  logic [33:0]    read_results [int];
  int             write_issued = 0;
  int             write_served = 0;
  int             read_issued = 0;
  int             read_served = 0;
  event           write_posted;
  event           write_finished;
  event           read_posted;
  event           read_finished;

  initial begin : write_server
    write_request_t request;
    logic [1:0]     resp;
    forever begin
      while (write_issued == write_served) @(write_posted);
      request = write_requests.pop_front();
      if (request.apart) write_apart_body(request.addr, request.data, request.address_first, request.gap, resp);
      else write_body(request.addr, request.data, request.strb, resp);
      write_results[write_served] = resp;
      write_served++;
      -> write_finished;
    end
  end

  initial begin : read_server
    logic [11:0] addr;
    logic [31:0] data;
    logic [1:0]  resp;
    forever begin
      while (read_issued == read_served) @(read_posted);
      addr = read_requests.pop_front();
      read_body(addr, data, resp);
      read_results[read_served] = {data, resp};
      read_served++;
      -> read_finished;
    end
  end

  task automatic post_write(input write_request_t request, output logic [1:0] resp);
    int ticket;
    ticket = write_issued;
    write_requests.push_back(request);
    write_issued++;
    -> write_posted;
    while (write_served <= ticket) @(write_finished);
    resp = write_results[ticket];
    write_results.delete(ticket);
  endtask

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [1:0] resp);
    write_request_t request;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.apart = 1'b0;
    request.address_first = 1'b0;
    request.gap = 0;
    post_write(request, resp);
  endtask

  task automatic axil_write_apart(input logic [11:0] addr, input logic [31:0] data, input bit address_first,
                                  input int gap, output logic [1:0] resp);
    write_request_t request;
    request.addr = addr;
    request.data = data;
    request.strb = 4'hF;
    request.apart = 1'b1;
    request.address_first = address_first;
    request.gap = gap;
    post_write(request, resp);
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int ticket;
    ticket = read_issued;
    read_requests.push_back(addr);
    read_issued++;
    -> read_posted;
    while (read_served <= ticket) @(read_finished);
    {data, resp} = read_results[ticket];
    read_results.delete(ticket);
  endtask

  task automatic wr(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axil_write(addr, data, 4'hF, resp);
    if (resp != OKAY) fail($sformatf("write %08h to %03h answered %0d", data, addr, resp));
  endtask

  task automatic rd(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axil_read(addr, data, resp);
    if (resp != OKAY) fail($sformatf("read of %03h answered %0d", addr, resp));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    rd(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
  endtask

  task automatic clk_wait(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic axil_wait(int count);
    repeat (count) @(posedge axil_clk);
  endtask

  // waits until the edge with the given number
  task automatic wait_edge(longint edge_number);
    while (cycle < edge_number) @(posedge clk);
  endtask

  // CONFIGURATION
  bit     ctrl_cont = 1'b0;
  bit     ctrl_bypass = 1'b0;
  longint start_cycle = 0;

  function automatic logic [31:0] ctrl_bits(logic [31:0] pulse);
    return pulse | (ctrl_cont ? CTRL_CONT : 32'h0) | (ctrl_bypass ? CTRL_BYPASS : 32'h0);
  endfunction

  task automatic write_config(cfg_t c);
    wr(A_ROWS, c.n);
    wr(A_SHIFT, c.shift);
    for (int e = 0; e < 4; e++) wr(A_WEIGHT0 + 12'(4 * e), c.weights[32*e +: 32]);
    ctrl_bypass = c.bypass;
    wr(A_CTRL, ctrl_bits(0));
  endtask

  task automatic write_weights(logic [127:0] w);
    for (int e = 0; e < 4; e++) wr(A_WEIGHT0 + 12'(4 * e), w[32*e +: 32]);
  endtask

  task automatic start_frame();
    wr(A_CTRL, ctrl_bits(CTRL_START));
    start_cycle = last_write_cycle;
  endtask

  task automatic set_continuous(bit value);
    ctrl_cont = value;
    wr(A_CTRL, ctrl_bits(0));
  endtask

  task automatic wait_frames(int count, longint timeout, string what);
    longint t0;
    t0 = cycle;
    while (frames_done < count) begin
      @(posedge clk);
      if (cycle - t0 > timeout) begin
        fail($sformatf("%s: %0d of %0d frames complete after %0d cycles", what, frames_done, count, timeout));
        return;
      end
    end
  endtask

  task automatic wait_blend(longint count, longint timeout, string what);
    longint t0;
    t0 = cycle;
    while (blend_xfers < count) begin
      @(posedge clk);
      if (cycle - t0 > timeout) begin
        fail($sformatf("%s: %0d of %0d output beats after %0d cycles", what, blend_xfers, count, timeout));
        return;
      end
    end
  endtask

  task automatic wait_core_ready(string what);
    logic [31:0] status;
    for (int k = 0; k < 200; k++) begin
      rd(A_STATUS, status);
      if ((status & ST_CORE) == 0) return;
    end
    fail($sformatf("%s: CORE_IN_RESET still set", what));
  endtask

  task automatic wait_idle(string what);
    logic [31:0] status;
    for (int k = 0; k < 2000; k++) begin
      rd(A_STATUS, status);
      if ((status & (ST_BUSY | ST_CORE)) == 0) return;
      axil_wait(8);
    end
    fail($sformatf("%s: BUSY still set", what));
  endtask

  // resets are asserted a quarter cycle after an edge and held for the
  // given number of edges of their own clock
  task automatic pulse_resets(bit core, bit axil, int core_len, int axil_len);
    #(period_ns / 4.0);
    if (core) rst_n = 1'b0;
    if (axil) axil_rst_n = 1'b0;
    fork
      begin
        if (core) begin
          repeat (core_len) @(posedge clk);
          #(period_ns / 4.0);
          rst_n = 1'b1;
        end
      end
      begin
        if (axil) begin
          repeat (axil_len) @(posedge axil_clk);
          #(period_ns / 4.0);
          axil_rst_n = 1'b1;
        end
      end
    join
  endtask

  task automatic drive_idle_inputs();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic bench_init(bit random_start);
    drive_idle_inputs();
    if (random_start) begin
      // the design runs from its random start state before the first reset
      rst_n = 1'b1;
      axil_rst_n = 1'b1;
      axil_wait(3);
      monitors_on = 1'b1;
      pulse_resets(1'b1, 1'b1, 4, 4);
    end else begin
      rst_n = 1'b0;
      axil_rst_n = 1'b0;
      axil_wait(8);
      monitors_on = 1'b1;
      #(period_ns / 4.0);
      rst_n = 1'b1;
      axil_rst_n = 1'b1;
    end
    axil_wait(8);
    sink_enable = 1'b1;
  endtask

  task automatic check_defaults(string what, bit core_counters);
    expect_reg(A_ID, 32'hFFFFFFFF, ID_VALUE, what);
    expect_reg(A_CTRL, 32'h0000000F, 32'h0, what);
    expect_reg(A_STATUS, ST_DONE | ST_FRAMING | ST_CONFIG | ST_APPLY, 32'h0, what);
    expect_reg(A_IRQ_EN, 32'h0000000E, 32'h0, what);
    expect_reg(A_ROWS, 32'h000003FF, 32'd512, what);
    expect_reg(A_SHIFT, 32'h0000000F, 32'd8, what);
    for (int e = 0; e < 4; e++) expect_reg(A_WEIGHT0 + 12'(4 * e), 32'hFFFFFFFF, 32'h80808080, what);
    if (core_counters) begin
      expect_reg(A_DISCARDED, 32'hFFFFFFFF, 32'h0, what);
      expect_reg(A_COUNT, 32'hFFFFFFFF, 32'h0, what);
      expect_reg(A_CYCLES, 32'hFFFFFFFF, 32'h0, what);
    end
  endtask

  task automatic check_config_kept(cfg_t c, logic [31:0] irq_enable, string what);
    expect_reg(A_ROWS, 32'h000003FF, c.n, what);
    expect_reg(A_SHIFT, 32'h0000000F, c.shift, what);
    for (int e = 0; e < 4; e++) expect_reg(A_WEIGHT0 + 12'(4 * e), 32'hFFFFFFFF, c.weights[32*e +: 32], what);
    expect_reg(A_IRQ_EN, 32'h0000000E, irq_enable, what);
    expect_reg(A_CTRL, 32'h0000000C, ctrl_bits(0), what);
  endtask

  // checks that no frame starts by itself: the sources offer a frame and no
  // port may take or send a beat
  task automatic check_no_frame(int cycles_to_watch, string what);
    longint c0, p0, b0;
    logic [31:0] status;
    c0 = cur_xfers;
    p0 = prior_xfers;
    b0 = blend_xfers;
    clk_wait(cycles_to_watch);
    if (cur_xfers != c0 || prior_xfers != p0 || blend_xfers != b0)
      fail($sformatf("%s: a frame started that was not asked for (%0d current, %0d prior, %0d output beats moved)",
                     what, cur_xfers - c0, prior_xfers - p0, blend_xfers - b0));
    rd(A_STATUS, status);
    if ((status & ST_BUSY) != 0) fail($sformatf("%s: BUSY is set with no frame requested", what));
  endtask

  function automatic void load_frame(int p, int c, int n);
    push_frame(1'b1, p, n, -1);
    push_frame(1'b0, c, n, -1);
  endfunction

  // fixes the edge at which a frame's last output beat may move
  task automatic hold_last_beat(longint last_index, string what);
    sink_block_at = last_index;
    sink_release = 64'h7fffffffffffffff;
    wait_blend(last_index, 400000, what);
    while (!blend_tvalid) @(posedge clk);
    clk_wait(20);
  endtask

  task automatic release_last_beat(longint edge_number);
    sink_release = edge_number;
  endtask

  // FRAME HELPERS FOR THE TESTS
  function automatic int first_user(bit in_prior);
    if (in_prior) begin
      foreach (prior_q[k]) if (prior_q[k].user) return k;
      return prior_q.size();
    end
    foreach (cur_q[k]) if (cur_q[k].user) return k;
    return cur_q.size();
  endfunction

  function automatic int speckle_frame(int n, int seed_value, int t);
    int img;
    img = store.new_image();
    store.gen_speckle(img, n, seed_value, t, t > 0 ? 1 : 0);
    return img;
  endfunction

  // START write with a reset of the chosen domains a given number of core
  // cycles after the write handshake
  task automatic start_with_reset(bit core, bit axil, int offset, output logic [1:0] resp);
    int mark;
    mark = write_count;
    fork
      axil_write(A_CTRL, ctrl_bits(CTRL_START), 4'hF, resp);
      begin
        wait (write_count != mark);
        repeat (offset) @(posedge clk);
        pulse_resets(core, axil, 4, 4);
      end
    join
    start_cycle = last_write_cycle;
  endtask

  // WORKLOAD
  task automatic test_workload();
    cfg_t        c;
    int          p0, c1, c2, o1, o2;
    longint      figure;
    logic [31:0] reg_cycles;
    watchdog_cycles = 1000000;
    c = default_cfg(512);
    p0 = speckle_frame(512, seed, 0);
    c1 = speckle_frame(512, seed, 1);
    c2 = speckle_frame(512, seed, 2);
    o1 = store.make_output(p0, c1, c);
    o2 = store.make_output(o1, c2, c);
    bench_init(1'b0);
    load_frame(p0, c1, 512);
    load_frame(o1, c2, 512);
    void'(expect_frame(512, o1, -1));
    void'(expect_frame(512, o2, -1));
    write_config(c);
    ctrl_cont = 1'b1;
    start_frame();
    wait_frames(1, 400000, "workload frame 0");
    if (frames_done >= 1) info($sformatf("frame 0: %0d cycles from the START write to its last beat", frame_last_cycle[0] - start_cycle));
    wait_blend(16 * 512 + 64, 400000, "workload frame 1");
    set_continuous(1'b0);
    wait_frames(2, 400000, "workload frame 1");
    wait_idle("workload");
    if (frames_done >= 2) begin
      figure = frame_last_cycle[1] - frame_last_cycle[0];
      rd(A_CYCLES, reg_cycles);
      expect_reg(A_COUNT, 32'hFFFFFFFF, 32'd2, "FRAME_COUNT after two frames");
      expect_reg(A_STATUS, ST_DONE | ST_FRAMING | ST_CONFIG, ST_DONE, "STATUS after two frames");
      info($sformatf("FRAME_CYCLES reads %0d", reg_cycles));
      if (reg_cycles > figure || figure - reg_cycles > 16)
        fail($sformatf("FRAME_CYCLES %0d does not match the %0d cycles seen at the ports", reg_cycles, figure));
      $display("FIGURE frame_cycles %0d", figure);
    end
  endtask

  // BACK-TO-BACK FRAMES AT N = 16 AND 64
  task automatic test_frames();
    int     sizes [2] = '{16, 64};
    int     counts [2] = '{3, 2};
    int     total, beats_before, n, prior_img, cur_img, out_img;
    cfg_t   c;
    watchdog_cycles = 400000;
    total = 0;
    beats_before = 0;
    bench_init(1'b0);
    for (int s = 0; s < 2; s++) begin
      n = sizes[s];
      c = default_cfg(n);
      prior_img = speckle_frame(n, seed + s, 0);
      for (int k = 0; k < counts[s]; k++) begin
        cur_img = speckle_frame(n, seed + s, k + 1);
        out_img = store.make_output(prior_img, cur_img, c);
        load_frame(prior_img, cur_img, n);
        void'(expect_frame(n, out_img, -1));
        prior_img = out_img;
      end
      write_config(c);
      ctrl_cont = 1'b1;
      start_frame();
      wait_frames(total + counts[s] - 1, 60000 * counts[s], $sformatf("N = %0d", n));
      wait_blend(beats_before + 16 * n * (counts[s] - 1) + 16, 60000, $sformatf("N = %0d last frame", n));
      set_continuous(1'b0);
      wait_frames(total + counts[s], 60000, $sformatf("N = %0d", n));
      wait_idle($sformatf("N = %0d", n));
      total += counts[s];
      beats_before += 16 * n * counts[s];
      expect_reg(A_COUNT, 32'hFFFFFFFF, total, "FRAME_COUNT");
      if (cur_xfers != beats_before || prior_xfers != beats_before)
        fail($sformatf("streams moved %0d current and %0d prior beats, expected %0d", cur_xfers, prior_xfers, beats_before));
    end
  endtask

  // CURRENT OR PRIOR STREAM STARTING LATE
  task automatic test_late_current();
    cfg_t   c;
    int     p0, c1, o1, p2, c2, o2, p3, c3, o3;
    longint prior_before, cur_before, paused_at;
    watchdog_cycles = 200000;
    c = default_cfg(16);
    p0 = speckle_frame(16, seed, 0);
    c1 = speckle_frame(16, seed, 1);
    o1 = store.make_output(p0, c1, c);
    bench_init(1'b0);
    write_config(c);
    cur_hold_until = 64'h7fffffffffffffff;
    load_frame(p0, c1, 16);
    void'(expect_frame(16, o1, -1));
    start_frame();
    cur_hold_until = start_cycle + 1000;
    wait_frames(1, 60000, "late current stream");
    if (cur_first_cycle < start_cycle + 1000) fail("the current stream moved a beat before it was offered");
    info($sformatf("first current beat %0d cycles after START, %0d prior beats taken by then",
                   cur_first_cycle - start_cycle, prior_xfers));
    wait_idle("late current stream");

    // prior stream 1,000 cycles late, current stream always valid
    p2 = speckle_frame(16, seed + 1, 0);
    c2 = speckle_frame(16, seed + 1, 1);
    o2 = store.make_output(p2, c2, c);
    prior_hold_until = 64'h7fffffffffffffff;
    load_frame(p2, c2, 16);
    void'(expect_frame(16, o2, -1));
    prior_before = prior_xfers;
    cur_before = cur_xfers;
    start_frame();
    prior_hold_until = start_cycle + 1000;
    wait_edge(start_cycle + 999);
    if (prior_xfers != prior_before) fail("the prior stream moved a beat before it was offered");
    info($sformatf("%0d current beats taken in the 1,000 cycles before the first prior beat", cur_xfers - cur_before));
    if (blend_xfers != 16 * 16) fail("output beats left before any prior row was written");
    wait_frames(2, 60000, "late prior stream");
    wait_idle("late prior stream");

    // prior stream pausing for 20,000 cycles after 30 rows, in a frame of 64 rows
    c = default_cfg(64);
    p3 = speckle_frame(64, seed + 2, 0);
    c3 = speckle_frame(64, seed + 2, 1);
    o3 = store.make_output(p3, c3, c);
    write_config(c);
    load_frame(p3, c3, 64);
    void'(expect_frame(64, o3, -1));
    prior_before = prior_xfers;
    start_frame();
    wait (prior_xfers >= prior_before + 30 * 16);
    prior_hold_until = cycle + 20000;
    paused_at = prior_xfers - prior_before;
    clk_wait(19000);
    info($sformatf("prior stream paused after %0d beats; %0d output beats and %0d current beats by the end of the pause",
                   paused_at, blend_xfers - 512, cur_xfers - cur_before - 256));
    if (prior_xfers - prior_before > paused_at + 1) fail("the prior stream moved beats during its pause");
    wait_frames(3, 100000, "prior stream pausing in mid-frame");
    wait_idle("prior stream pausing in mid-frame");
  endtask

  // DIRECTED CASES OF THE MODEL
  logic [31:0] case_cfg [0:6];
  logic [63:0] case_beats [0:8191];

  // a missing or short file leaves the fill pattern in place
  function automatic bit read_case_file(string name, bit beats, int count);
    if (beats) begin
      for (int k = 0; k < 8192; k++) case_beats[k] = 64'hDEADBEEFDEADBEEF;
      $readmemh(name, case_beats, 0, count - 1);
      if (case_beats[count - 1] === 64'hDEADBEEFDEADBEEF) begin
        fail($sformatf("case file %s is missing or holds fewer than %0d beats", name, count));
        return 1'b0;
      end
    end else begin
      for (int k = 0; k < 7; k++) case_cfg[k] = 32'hDEADBEEF;
      $readmemh(name, case_cfg);
      if (case_cfg[6] === 32'hDEADBEEF) begin
        fail($sformatf("case file %s is missing or holds fewer than seven words", name));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit load_case_image(string name, int img, int n);
    if (!read_case_file(name, 1'b1, 16 * n)) return 1'b0;
    for (int b = 0; b < 16 * n; b++) store.set_beat(img, b / 16, b % 16, case_beats[b]);
    return 1'b1;
  endfunction

  task automatic test_cases();
    string names [11] = '{"weight_index", "lateral_edges", "mirror_tie", "flat", "range_edges", "bypass", "rows16",
                          "den_zero", "speckle_motion", "axial_rounding", "axial_tie"};
    cfg_t  c;
    int    p, cu, fo, ro, differ;
    bit    ok;
    watchdog_cycles = 800000;
    bench_init(1'b0);
    foreach (names[k]) begin
      ok = read_case_file({"tests/cases/", names[k], "_cfg.hex"}, 1'b0, 7);
      if (!ok) continue;
      c.n = case_cfg[0];
      c.shift = case_cfg[1] & 15;
      c.bypass = case_cfg[2][0];
      c.weights = {case_cfg[6], case_cfg[5], case_cfg[4], case_cfg[3]};
      if (c.n < 16 || c.n > 512 || c.n % 8 != 0) begin
        fail($sformatf("case %s: FRAME_ROWS %0d in its configuration", names[k], c.n));
        continue;
      end
      p = store.new_image();
      cu = store.new_image();
      fo = store.new_image();
      ok = load_case_image({"tests/cases/", names[k], "_prior.hex"}, p, c.n);
      ok = ok && load_case_image({"tests/cases/", names[k], "_cur.hex"}, cu, c.n);
      ok = ok && load_case_image({"tests/cases/", names[k], "_out.hex"}, fo, c.n);
      if (!ok) continue;
      ro = store.make_output(p, cu, c);
      differ = 0;
      for (int y = 0; y < c.n; y++)
        for (int x = 0; x < 128; x++)
          if (store.pool[ro][y][x] != store.pool[fo][y][x]) begin
            if (differ < 5)
              fail($sformatf("case %s: the bench reference gives %0d at row %0d column %0d, the case file %0d",
                             names[k], store.pool[ro][y][x], y, x, store.pool[fo][y][x]));
            differ++;
          end
      if (differ > 0) fail($sformatf("case %s: %0d samples differ between the bench reference and the case file", names[k], differ));
      info($sformatf("case %s: N = %0d, SAD_SHIFT %0d, BYPASS %0d", names[k], c.n, c.shift, c.bypass));
      write_config(c);
      if (!c.bypass) push_frame(1'b1, p, c.n, -1);
      push_frame(1'b0, cu, c.n, -1);
      void'(expect_frame(c.n, fo, -1));
      prior_must_idle = c.bypass;
      start_frame();
      wait_frames(frames_done + 1, 1000 * c.n + 20000, {"case ", names[k]});
      wait_idle({"case ", names[k]});
      prior_must_idle = 1'b0;
      if (cur_q.size() != 0 || prior_q.size() != 0) begin
        fail($sformatf("case %s: %0d current and %0d prior beats left over", names[k], cur_q.size(), prior_q.size()));
        flush_sources();
      end
    end
  endtask

  // RESETS AROUND THE START HANDSHAKE
  task automatic test_start_reset();
    cfg_t        c;
    int          p0, c1, o1;
    logic [1:0]  resp;
    logic [31:0] status_before;
    longint      moved;
    watchdog_cycles = 800000;
    c = default_cfg(16);
    p0 = speckle_frame(16, seed, 0);
    c1 = speckle_frame(16, seed, 1);
    o1 = store.make_output(p0, c1, c);
    bench_init(1'b0);
    write_config(c);

    // core reset in each cycle of the request and acknowledge
    for (int o = 0; o < 16; o++) begin
      load_frame(p0, c1, 16);
      moved = cur_xfers + prior_xfers;
      start_with_reset(1'b1, 1'b0, o, resp);
      wait_core_ready($sformatf("core reset %0d cycles after START", o));
      expect_reg(A_CTRL, CTRL_START, 32'h0, $sformatf("START after a core reset %0d cycles after the START write", o));
      info($sformatf("core reset %0d cycles after START: response %0d, %0d beats taken before it", o, resp, cur_xfers + prior_xfers - moved));
      flush_sources();
      clk_wait(2);
      load_frame(p0, c1, 16);
      check_no_frame(300, $sformatf("core reset %0d cycles after START", o));
      flush_sources();
      clk_wait(2);
    end

    // START written during a core reset
    load_frame(p0, c1, 16);
    rd(A_STATUS, status_before);
    fork
      pulse_resets(1'b1, 1'b0, 100, 4);
      begin
        axil_wait(4);
        expect_reg(A_STATUS, ST_CORE, ST_CORE, "STATUS during a core reset");
        axil_write(A_CTRL, ctrl_bits(CTRL_START), 4'hF, resp);
        if (resp != SLVERR) fail($sformatf("START written during a core reset answered %0d, expected SLVERR", resp));
        expect_reg(A_CTRL, CTRL_START, 32'h0, "START refused during a core reset");
        expect_reg(A_STATUS, ST_APPLY, status_before & ST_APPLY, "APPLY_PENDING after a refused START");
      end
    join
    wait_core_ready("after START during a core reset");
    check_no_frame(300, "after START during a core reset");
    flush_sources();
    clk_wait(2);

    // AXI4-Lite reset in each cycle of the request and acknowledge
    for (int o = 0; o < 10; o++) begin
      load_frame(p0, c1, 16);
      moved = cur_xfers + prior_xfers;
      start_with_reset(1'b0, 1'b1, 2 * o, resp);
      axil_wait(6);
      clk_wait(200);
      expect_reg(A_CTRL, 32'h0000000F, 32'h0, $sformatf("CTRL after an AXI4-Lite reset %0d cycles after START", 2 * o));
      expect_reg(A_ROWS, 32'h3FF, 32'd512, "FRAME_ROWS after an AXI4-Lite reset");
      info($sformatf("AXI4-Lite reset %0d cycles after START: response %0d, frame %s", 2 * o, resp,
                     cur_xfers + prior_xfers > moved ? "started" : "not started"));
      if (cur_xfers + prior_xfers > moved) begin
        pulse_resets(1'b1, 1'b0, 4, 4);
        wait_core_ready("ending a frame with a core reset");
      end
      flush_sources();
      clk_wait(2);
      load_frame(p0, c1, 16);
      check_no_frame(300, $sformatf("AXI4-Lite reset %0d cycles after START", 2 * o));
      flush_sources();
      clk_wait(2);
      write_config(c);
    end

    // AXI4-Lite reset while the START write waits for its response, with BREADY
    // high and then held low. The write may be lost with the reset, but one START
    // never runs a second frame.
    for (int o = 0; o < 8; o++) begin
      int done_before;
      int offset;
      offset = o < 5 ? o + 1 : 4 * o - 12;
      load_frame(p0, c1, 16);
      load_frame(p0, c1, 16);
      void'(expect_frame(16, o1, -1));
      done_before = frames_done;
      moved = cur_xfers + prior_xfers;
      bready_delay = o < 5 ? 0 : 20;
      start_with_reset(1'b0, 1'b1, offset, resp);
      bready_delay = 0;
      axil_wait(6);
      clk_wait(200);
      info($sformatf("AXI4-Lite reset %0d cycles after START, BREADY %s: response %0d, frame %s", offset,
                     o < 5 ? "high" : "held low", resp, cur_xfers + prior_xfers > moved ? "started" : "not started"));
      if (cur_xfers + prior_xfers > moved) wait_frames(done_before + 1, 60000, $sformatf("START with an AXI4-Lite reset %0d cycles after it", offset));
      else abort_expected();
      check_no_frame(2000, $sformatf("one START with an AXI4-Lite reset %0d cycles after it, BREADY %s", offset, o < 5 ? "high" : "held low"));
      flush_sources();
      pulse_resets(1'b1, 1'b0, 4, 4);
      wait_core_ready("clearing the engine after a START and an AXI4-Lite reset");
      write_config(c);
    end

    // a START queued behind a running frame, then an AXI4-Lite reset alone: START
    // reads 0 afterwards, and no frame follows the running one
    for (int o = 0; o < 2; o++) begin
      int done_before;
      load_frame(p0, c1, 16);
      load_frame(p0, c1, 16);
      void'(expect_frame(16, o1, -1));
      done_before = frames_done;
      start_frame();
      clk_wait(2000);
      start_frame();
      expect_reg(A_CTRL, CTRL_START, CTRL_START, "START queued behind a running frame");
      clk_wait(1000 + 4000 * o);
      pulse_resets(1'b0, 1'b1, 4, 4);
      axil_wait(6);
      expect_reg(A_CTRL, CTRL_START, 32'h0, "START after an AXI4-Lite reset");
      write_config(c);
      wait_frames(done_before + 1, 60000, "the running frame after an AXI4-Lite reset");
      check_no_frame(2000, "a START queued behind a running frame and cleared by an AXI4-Lite reset");
      flush_sources();
      pulse_resets(1'b1, 1'b0, 4, 4);
      wait_core_ready("clearing the engine after a queued START and an AXI4-Lite reset");
    end

    // core reset in each cycle around the end of a CONTINUOUS frame
    set_continuous(1'b1);
    for (int o = -4; o <= 8; o++) begin
      longint rel;
      int     done_before;
      load_frame(p0, c1, 16);
      load_frame(p0, c1, 16);
      void'(expect_frame(16, o1, -1));
      done_before = frames_done;
      start_frame();
      hold_last_beat(blend_xfers + 16 * 16 - 1, "CONTINUOUS frame before a core reset");
      @(posedge axil_clk);
      rel = cycle + 20;
      release_last_beat(rel);
      wait_edge(rel + o);
      pulse_resets(1'b1, 1'b0, 4, 4);
      if (frames_done == done_before) abort_expected();
      wait_core_ready($sformatf("core reset %0d cycles from the last beat of a CONTINUOUS frame", o));
      expect_reg(A_CTRL, CTRL_START | CTRL_CONT, CTRL_CONT,
                 $sformatf("CTRL after a core reset %0d cycles from the last beat of a CONTINUOUS frame", o));
      info($sformatf("core reset %0d cycles from the last beat of a CONTINUOUS frame: frame %0d of 1 complete", o,
                     frames_done - done_before));
      flush_sources();
      clk_wait(2);
      load_frame(p0, c1, 16);
      check_no_frame(400, $sformatf("core reset %0d cycles from the last beat of a CONTINUOUS frame", o));
      flush_sources();
      clk_wait(2);
    end
    set_continuous(1'b0);

    // one frame after all of it
    load_frame(p0, c1, 16);
    void'(expect_frame(16, o1, -1));
    start_frame();
    wait_frames(frames_done + 1, 60000, "frame after the START resets");
    wait_idle("frame after the START resets");
    expect_reg(A_COUNT, 32'hFFFFFFFF, 32'd1, "FRAME_COUNT");
  endtask

  // CORE RESET IN MID-FRAME AND A DROPPED BEAT
  task automatic test_midframe_reset();
    cfg_t        c;
    int          n, pa, ca, oa, pb, cb, ob, pc, cc, cv, oc, pd, cd, ce, od;
    int          rest_cur, rest_prior;
    longint      moved;
    watchdog_cycles = 200000;
    n = 16;
    c = default_cfg(n);
    pa = speckle_frame(n, seed, 0);
    ca = speckle_frame(n, seed, 1);
    oa = store.make_output(pa, ca, c);
    pb = speckle_frame(n, seed + 1, 0);
    cb = speckle_frame(n, seed + 1, 1);
    ob = store.make_output(pb, cb, c);
    bench_init(1'b0);
    write_config(c);
    wr(A_IRQ_EN, 32'h4);

    load_frame(pa, ca, n);
    load_frame(pb, cb, n);
    void'(expect_frame(n, oa, -1));
    start_frame();
    wait (cur_xfers >= 100);
    pulse_resets(1'b1, 1'b0, 6, 4);
    abort_expected();
    moved = cur_xfers + prior_xfers;
    wait_core_ready("after the mid-frame core reset");
    expect_reg(A_COUNT, 32'hFFFFFFFF, 32'd0, "FRAME_COUNT after a core reset");
    expect_reg(A_CTRL, CTRL_START, 32'h0, "START after a core reset");
    clk_wait(100);
    if (cur_xfers + prior_xfers != moved) fail("a stream took beats after a core reset with no frame running");
    rest_cur = first_user(1'b0);
    rest_prior = first_user(1'b1);
    info($sformatf("frame A left %0d current and %0d prior beats in the streams", rest_cur, rest_prior));
    void'(expect_frame(n, ob, -1));
    start_frame();
    wait_frames(1, 60000, "frame B after the mid-frame reset");
    wait_idle("frame B");
    expect_reg(A_DISCARDED, 32'hFFFFFFFF, rest_cur + rest_prior, "DISCARDED_BEATS after frame B");
    expect_reg(A_STATUS, ST_FRAMING, 32'h0, "FRAMING_ERR after frame B");
    expect_reg(A_COUNT, 32'hFFFFFFFF, 32'd1, "FRAME_COUNT after frame B");
    if (irq !== 1'b0) fail("irq is set with no enabled event");

    // one dropped current beat: the frame takes the next frame's first beat
    pc = speckle_frame(n, seed + 2, 0);
    cc = speckle_frame(n, seed + 2, 1);
    pd = speckle_frame(n, seed + 3, 0);
    cd = speckle_frame(n, seed + 3, 1);
    ce = speckle_frame(n, seed + 4, 1);
    cv = store.new_image();
    for (int b = 0; b < 16 * n; b++)
      store.set_beat(cv, b / 16, b % 16, b < 37 ? store.beat_data(cc, b / 16, b % 16) :
                                   (b < 16 * n - 1 ? store.beat_data(cc, (b + 1) / 16, (b + 1) % 16) : store.beat_data(cd, 0, 0)));
    oc = store.make_output(pc, cv, c);
    od = store.make_output(pd, ce, c);
    push_frame(1'b1, pc, n, -1);
    push_frame(1'b1, pd, n, -1);
    push_frame(1'b0, cc, n, 37);
    push_frame(1'b0, cd, n, -1);
    push_frame(1'b0, ce, n, -1);
    void'(expect_frame(n, oc, -1));
    start_frame();
    wait_frames(2, 60000, "frame with a dropped beat");
    wait_idle("frame with a dropped beat");
    expect_reg(A_STATUS, ST_FRAMING, ST_FRAMING, "FRAMING_ERR after a dropped beat");
    expect_reg(A_DISCARDED, 32'hFFFFFFFF, 32'd0, "DISCARDED_BEATS after a dropped beat");
    axil_wait(2);
    if (irq !== 1'b1) fail("irq is low with FRAMING_ERR set and enabled");
    wr(A_STATUS, ST_FRAMING);
    expect_reg(A_STATUS, ST_FRAMING, 32'h0, "FRAMING_ERR after W1C");
    axil_wait(2);
    if (irq !== 1'b0) fail("irq stays high after FRAMING_ERR was cleared");
    void'(expect_frame(n, od, -1));
    start_frame();
    wait_frames(3, 60000, "frame after the dropped beat");
    wait_idle("frame after the dropped beat");
    expect_reg(A_DISCARDED, 32'hFFFFFFFF, 16 * n - 1, "DISCARDED_BEATS after the frame that resynchronized");
    expect_reg(A_STATUS, ST_FRAMING, 32'h0, "FRAMING_ERR after the frame that resynchronized");
    expect_reg(A_COUNT, 32'hFFFFFFFF, 32'd3, "FRAME_COUNT");
    if (cur_q.size() != 0 || prior_q.size() != 0)
      fail($sformatf("%0d current and %0d prior beats left over", cur_q.size(), prior_q.size()));
  endtask

  longint      race_ar [$];
  logic [31:0] race_value [$];

  // a read stream that overlaps one write of the same register
  task automatic write_read_race(input logic [11:0] addr, input logic [31:0] old_value, input logic [31:0] new_value,
                                 input int phase, inout int visible, inout int same_cycle);
    logic [1:0]  resp;
    logic [31:0] data;
    longint      w;
    bit          seen_new;
    wr(addr, old_value);
    axil_wait(4);
    race_ar.delete();
    race_value.delete();
    fork
      begin
        axil_wait(4);
        axil_write(addr, new_value, 4'hF, resp);
      end
      begin
        axil_wait(phase);
        for (int k = 0; k < 8; k++) begin
          axil_read(addr, data, resp);
          race_ar.push_back(last_ar_cycle);
          race_value.push_back(data);
        end
      end
    join
    w = last_write_cycle;
    seen_new = 1'b0;
    foreach (race_ar[k]) begin
      if (race_ar[k] == w) same_cycle++;
      if (race_ar[k] <= w && race_value[k] != old_value)
        fail($sformatf("read of %03h accepted %0d cycles before or with a write returns %08h, expected the old value %08h",
                       addr, w - race_ar[k], race_value[k], old_value));
      if (race_value[k] != old_value && race_value[k] != new_value)
        fail($sformatf("read of %03h returns %08h during a write of %08h over %08h", addr, race_value[k], new_value, old_value));
      if (seen_new && race_value[k] == old_value) fail($sformatf("read of %03h returns the old value after the new one", addr));
      if (race_value[k] == new_value) begin
        seen_new = 1'b1;
        if (visible < 0 || race_ar[k] - w < visible) visible = int'(race_ar[k] - w);
      end
    end
  endtask

  // APPLY AROUND A FRAME START
  logic [127:0] apply_table [16];
  int           apply_out [2][16];
  int           apply_prior [2];
  int           apply_cur [2];

  function automatic int apply_output(int parity, int t);
    cfg_t c;
    if (apply_out[parity][t] < 0) begin
      c = default_cfg(16);
      c.weights = apply_table[t];
      apply_out[parity][t] = store.make_output(apply_prior[parity], apply_cur[parity], c);
    end
    return apply_out[parity][t];
  endfunction

  int apply_loaded = 0;

  function automatic void apply_load(int upto);
    while (apply_loaded <= upto) begin
      load_frame(apply_prior[apply_loaded % 2], apply_cur[apply_loaded % 2], 16);
      apply_loaded++;
    end
  endfunction

  task automatic test_apply();
    int          n, frame_no, active, next_table, write_lat, actual, lo_new, hi_old, o, trials;
    longint      beats_before, rel, mark;
    logic [31:0] status;
    bit          pend, took_new;
    int          trial_offset[$];
    int          trial_new[$];
    bit          tried [int];
    watchdog_cycles = 600000;
    n = 16;
    for (int t = 0; t < 16; t++) apply_table[t] = ramp_weights(20 + 14 * t, 0);
    for (int k = 0; k < 2; k++) begin
      apply_prior[k] = speckle_frame(n, seed + k, 0);
      apply_cur[k] = speckle_frame(n, seed + k, 1);
      for (int t = 0; t < 16; t++) apply_out[k][t] = -1;
    end
    bench_init(1'b0);
    begin
      cfg_t c;
      c = default_cfg(n);
      c.weights = apply_table[0];
      write_config(c);
    end
    axil_wait(1);
    mark = cycle;
    wr(A_IRQ_EN, 32'h0);
    write_lat = int'(last_write_cycle - mark);
    info($sformatf("write handshake %0d cycles after it is presented", write_lat));

    ctrl_cont = 1'b1;
    apply_load(2);
    void'(expect_frame(n, apply_output(0, 0), -1));
    start_frame();
    frame_no = 0;
    beats_before = 0;
    active = 0;
    next_table = 1;
    hold_last_beat(beats_before + 16 * n - 1, "apply frame 0");

    // bisection between an early APPLY (new table at once) and a late one
    lo_new = -6;
    hi_old = 8;
    trials = 0;
    while (trials < 11 && next_table < 15) begin
      if (!tried.exists(lo_new)) o = lo_new;
      else if (!tried.exists(hi_old)) o = hi_old;
      else if (hi_old - lo_new > 1) o = (lo_new + hi_old) >>> 1;
      else if (!tried.exists(lo_new - 1)) o = lo_new - 1;
      else if (!tried.exists(hi_old + 1)) o = hi_old + 1;
      else break;
      tried[o] = 1'b1;
      trials++;

      // the last beat of frame frame_no is held here
      rd(A_STATUS, status);
      if ((status & ST_APPLY) != 0) fail("APPLY_PENDING is set before an APPLY trial");
      write_weights(apply_table[next_table]);
      apply_load(frame_no + 3);
      @(posedge axil_clk);
      rel = cycle + 40;
      release_last_beat(rel);
      wait_edge(rel + 2 * o - write_lat);
      wr(A_CTRL, ctrl_bits(CTRL_APPLY));
      actual = int'(last_write_cycle - rel);
      void'(expect_frame(n, apply_output((frame_no + 1) % 2, active), apply_output((frame_no + 1) % 2, next_table)));
      wait_edge(rel + 2000);
      rd(A_STATUS, status);
      pend = (status & ST_APPLY) != 0;
      beats_before += 16 * n;
      frame_no++;
      hold_last_beat(beats_before + 16 * n - 1, $sformatf("apply frame %0d", frame_no));
      if (chk_ok_a && chk_ok_b) fail("the old and the new weight table give the same frame");
      took_new = chk_ok_b && !chk_ok_a;
      info($sformatf("APPLY %0d cycles from the last beat of the frame before: %s table, APPLY_PENDING %0d",
                     actual, took_new ? "new" : "old", pend));
      if (!took_new && !pend) fail($sformatf("APPLY written %0d cycles from a frame start was lost", actual));
      trial_offset.push_back(actual);
      trial_new.push_back(took_new);
      if (took_new) lo_new = o > lo_new ? o : lo_new;
      else hi_old = o < hi_old ? o : hi_old;
      if (took_new && !pend) begin
        active = next_table;
        next_table++;
      end else begin
        // the pending copy lands at this boundary; the next trial starts a frame later
        active = next_table;
        next_table++;
        void'(expect_frame(n, apply_output((frame_no + 1) % 2, active), -1));
        apply_load(frame_no + 3);
        release_last_beat(cycle + 2);
        beats_before += 16 * n;
        frame_no++;
        hold_last_beat(beats_before + 16 * n - 1, $sformatf("apply frame %0d", frame_no));
      end
    end

    // outcome against the offset
    begin
      bit seen_new, seen_old;
      seen_new = 1'b0;
      seen_old = 1'b0;
      foreach (trial_offset[a]) begin
        if (trial_new[a]) seen_new = 1'b1;
        else seen_old = 1'b1;
        foreach (trial_offset[b])
          if (trial_offset[a] < trial_offset[b] && !trial_new[a] && trial_new[b])
            fail($sformatf("APPLY at %0d cycles missed the next frame, but APPLY at %0d cycles made it",
                           trial_offset[a], trial_offset[b]));
      end
      if (!seen_new || !seen_old) fail("the APPLY sweep did not cross the frame start");
    end

    // APPLY in the cycle in which the core acknowledges a pending copy
    begin
      int          visible, same_cycle, clear_visible, first_clear;
      logic [1:0]  resp;
      longint      w_at;
      bit          expected_set;
      visible = -1;
      same_cycle = 0;
      for (int phase = 0; phase < 4; phase++) write_read_race(A_IRQ_EN, 32'h0, 32'h2, phase, visible, same_cycle);
      wr(A_IRQ_EN, 32'h0);
      clear_visible = -1;
      for (int phase = 0; phase < 2; phase++) begin
        wr(A_CTRL, ctrl_bits(CTRL_APPLY));
        void'(expect_frame(n, apply_output((frame_no + 1) % 2, active), -1));
        apply_load(frame_no + 3);
        @(posedge axil_clk);
        rel = cycle + 40;
        release_last_beat(rel);
        race_ar.delete();
        race_value.delete();
        wait_edge(rel - 8 + 2 * phase);
        for (int k = 0; k < 14; k++) begin
          axil_read(A_STATUS, status, resp);
          race_ar.push_back(last_ar_cycle);
          race_value.push_back(status & ST_APPLY);
        end
        first_clear = -1;
        foreach (race_ar[k]) begin
          if (race_value[k] == 0 && first_clear < 0) first_clear = int'(race_ar[k] - rel);
          if (race_value[k] != 0 && first_clear >= 0) fail("APPLY_PENDING read as clear and then as set with no write");
        end
        if (first_clear < 0) fail("APPLY_PENDING was not cleared at a frame start");
        else if (clear_visible < 0 || first_clear < clear_visible) clear_visible = first_clear;
        beats_before += 16 * n;
        frame_no++;
        hold_last_beat(beats_before + 16 * n - 1, $sformatf("apply frame %0d", frame_no));
      end
      info($sformatf("a write is visible %0d cycles after it, the APPLY_PENDING clear %0d cycles after the last beat",
                     visible, clear_visible));
      for (int d = -2; d <= 2 && visible >= 0 && clear_visible >= 0; d += 2) begin
        wr(A_CTRL, ctrl_bits(CTRL_APPLY));
        void'(expect_frame(n, apply_output((frame_no + 1) % 2, active), -1));
        apply_load(frame_no + 3);
        @(posedge axil_clk);
        rel = cycle + 40;
        release_last_beat(rel);
        wait_edge(rel + clear_visible - visible + d - write_lat);
        wr(A_CTRL, ctrl_bits(CTRL_APPLY));
        w_at = last_write_cycle;
        wait_edge(rel + 300);
        rd(A_STATUS, status);
        expected_set = (w_at + visible >= rel + clear_visible);
        info($sformatf("second APPLY %0d cycles from the visible clear: APPLY_PENDING %0d",
                       (w_at + visible) - (rel + clear_visible), (status & ST_APPLY) != 0));
        if (((status & ST_APPLY) != 0) != expected_set)
          fail($sformatf("APPLY written %0d cycles from the clear of APPLY_PENDING leaves it %0d, expected %0d",
                         (w_at + visible) - (rel + clear_visible), (status & ST_APPLY) != 0, expected_set));
        beats_before += 16 * n;
        frame_no++;
        hold_last_beat(beats_before + 16 * n - 1, $sformatf("apply frame %0d", frame_no));
      end
    end

    // last frame
    void'(expect_frame(n, apply_output((frame_no + 1) % 2, active), -1));
    release_last_beat(cycle + 2);
    wait_blend(beats_before + 16 * n + 16, 60000, "last apply frame");
    set_continuous(1'b0);
    wait_frames(frame_no + 2, 60000, "last apply frame");
    wait_idle("apply");
    flush_sources();
  endtask

  // RESETS OF EACH DOMAIN
  task automatic test_resets();
    cfg_t        c;
    int          n, pa, ca, oa, pb, cb, ob, pc, cc, oc, rest;
    logic [1:0]  resp;
    logic [31:0] status, count_before, value;
    bit          seen_core, stop;
    longint      rel;
    beat_t       x;
    watchdog_cycles = 400000;
    n = 16;
    c = default_cfg(n);
    pa = speckle_frame(n, seed, 0);
    ca = speckle_frame(n, seed, 1);
    oa = store.make_output(pa, ca, c);
    pb = speckle_frame(n, seed + 1, 0);
    cb = speckle_frame(n, seed + 1, 1);
    ob = store.make_output(pb, cb, c);
    pc = speckle_frame(n, seed + 2, 0);
    cc = speckle_frame(n, seed + 2, 1);
    oc = store.make_output(pc, cc, c);

    // both resets at their minimum length from a random start state
    bench_init(1'b1);
    check_defaults("after both resets from a random start", 1'b1);
    write_config(c);
    wr(A_IRQ_EN, 32'hE);

    // core reset alone in mid-traffic, AXI4-Lite reads running through it
    load_frame(pa, ca, n);
    load_frame(pb, cb, n);
    void'(expect_frame(n, oa, -1));
    start_frame();
    wait_blend(3 * 16, 60000, "frame before the core reset");
    seen_core = 1'b0;
    fork
      begin
        for (int k = 0; k < 24; k++) begin
          axil_read(A_STATUS, status, resp);
          if (resp != OKAY) fail($sformatf("STATUS read during a core reset answered %0d", resp));
          if ((status & ST_CORE) != 0) seen_core = 1'b1;
        end
      end
      begin
        axil_wait(8);
        pulse_resets(1'b1, 1'b0, 4, 4);
      end
    join
    abort_expected();
    if (!seen_core) fail("CORE_IN_RESET never read as set during a core reset");
    wait_core_ready("after a core reset alone");
    rest = first_user(1'b0) + first_user(1'b1);
    void'(expect_frame(n, ob, -1));
    start_frame();
    check_config_kept(c, 32'hE, "registers after a core reset alone");
    expect_reg(A_COUNT, 32'hFFFFFFFF, 32'd0, "FRAME_COUNT after a core reset");
    expect_reg(A_CYCLES, 32'hFFFFFFFF, 32'd0, "FRAME_CYCLES after a core reset");
    wait_frames(1, 60000, "frame after a core reset alone");
    wait_idle("frame after a core reset alone");
    expect_reg(A_DISCARDED, 32'hFFFFFFFF, rest, "DISCARDED_BEATS after a core reset alone");
    expect_reg(A_COUNT, 32'hFFFFFFFF, 32'd1, "FRAME_COUNT");
    wr(A_STATUS, ST_DONE | ST_FRAMING | ST_CONFIG);

    // AXI4-Lite reset alone in mid-traffic, writes and reads running into it
    load_frame(pc, cc, n);
    void'(expect_frame(n, oc, -1));
    start_frame();
    clk_wait(3000);
    stop = 1'b0;
    fork
      begin
        int k;
        k = 0;
        while (!stop) begin
          axil_write(A_WEIGHT0 + 12'h4, 32'h01010101 * k, 4'hF, resp);
          if (resp == ABORT) stop = 1'b1;
          else axil_read(A_STATUS, status, resp);
          if (resp == ABORT) stop = 1'b1;
          k++;
        end
      end
      begin
        axil_wait(11);
        clk_wait(1);
        pulse_resets(1'b0, 1'b1, 4, 4);
        fork
          begin
            axil_read(A_ID, value, resp);
            if (resp != OKAY || value != ID_VALUE)
              fail($sformatf("first read after an AXI4-Lite reset: %08h answered %0d", value, resp));
          end
          begin
            axil_write(A_IRQ_EN, 32'h2, 4'hF, resp);
            if (resp != OKAY) fail($sformatf("first write after an AXI4-Lite reset answered %0d", resp));
          end
        join
      end
    join
    expect_reg(A_CTRL, 32'h0000000F, 32'h0, "CTRL after an AXI4-Lite reset");
    expect_reg(A_STATUS, ST_DONE | ST_FRAMING | ST_CONFIG | ST_APPLY, 32'h0, "STATUS after an AXI4-Lite reset");
    expect_reg(A_ROWS, 32'h3FF, 32'd512, "FRAME_ROWS after an AXI4-Lite reset");
    expect_reg(A_SHIFT, 32'hF, 32'd8, "SAD_SHIFT after an AXI4-Lite reset");
    for (int e = 0; e < 4; e++) expect_reg(A_WEIGHT0 + 12'(4 * e), 32'hFFFFFFFF, 32'h80808080, "WEIGHT after an AXI4-Lite reset");
    expect_reg(A_IRQ_EN, 32'hE, 32'h2, "IRQ_ENABLE written in the first cycle after an AXI4-Lite reset");
    expect_reg(A_COUNT, 32'hFFFFFFFF, 32'd1, "FRAME_COUNT kept through an AXI4-Lite reset");
    wait_frames(2, 60000, "frame through an AXI4-Lite reset");
    wait_idle("frame through an AXI4-Lite reset");
    expect_reg(A_STATUS, ST_DONE, ST_DONE, "DONE of a frame that ended after an AXI4-Lite reset");
    expect_reg(A_COUNT, 32'hFFFFFFFF, 32'd2, "FRAME_COUNT");
    axil_wait(2);
    if (irq !== 1'b1) fail("irq is low with DONE set and enabled");
    wr(A_STATUS, ST_DONE);
    axil_wait(2);
    if (irq !== 1'b0) fail("irq stays high after DONE was cleared");
    wr(A_IRQ_EN, 32'h0);
    write_config(c);

    // both resets together in each cycle of the START request and acknowledge
    for (int o = 0; o < 14; o++) begin
      load_frame(pa, ca, n);
      start_with_reset(1'b1, 1'b1, o, resp);
      axil_wait(6);
      wait_core_ready($sformatf("both resets %0d cycles after START", o));
      check_defaults($sformatf("after both resets %0d cycles after START", o), 1'b1);
      flush_sources();
      clk_wait(2);
      load_frame(pa, ca, n);
      check_no_frame(300, $sformatf("both resets %0d cycles after START", o));
      flush_sources();
      clk_wait(2);
      write_config(c);
    end

    // each reset alone and both together in each cycle of the framing report
    for (int kind = 0; kind < 3; kind++) begin
      for (int o = 0; o < 8; o++) begin
        longint mark;
        push_frame(1'b1, pa, n, -1);
        push_frame(1'b0, ca, n, -1);
        x = cur_q[1];
        x.last = 1'b1;
        cur_q[1] = x;
        mark = cur_xfers;
        start_frame();
        wait (cur_xfers >= mark + 2);
        repeat (o) @(posedge clk);
        pulse_resets(kind != 1, kind != 0, 4, 4);
        if (kind == 1) begin
          clk_wait(100);
          pulse_resets(1'b1, 1'b0, 4, 4);
        end
        axil_wait(6);
        wait_core_ready("framing trial");
        rd(A_STATUS, status);
        info($sformatf("%s reset %0d cycles after a misplaced TLAST: FRAMING_ERR %0d",
                       kind == 0 ? "core" : (kind == 1 ? "AXI4-Lite" : "both"), o, (status & ST_FRAMING) != 0));
        if (kind != 0) begin
          expect_reg(A_CTRL, 32'h0000000F, 32'h0, "CTRL after an AXI4-Lite reset");
          expect_reg(A_ROWS, 32'h3FF, 32'd512, "FRAME_ROWS after an AXI4-Lite reset");
        end
        wr(A_STATUS, ST_FRAMING | ST_DONE | ST_CONFIG);
        flush_sources();
        clk_wait(2);
        load_frame(pa, ca, n);
        check_no_frame(200, "after a framing trial");
        flush_sources();
        clk_wait(2);
        if (kind != 0) write_config(c);
      end
    end

    // AXI4-Lite reset alone, then both, one cycle after the last beat of a frame
    for (int kind = 1; kind < 3; kind++) begin
      load_frame(pa, ca, n);
      void'(expect_frame(n, oa, -1));
      rd(A_COUNT, count_before);
      start_frame();
      hold_last_beat(blend_xfers + 16 * n - 1, "frame end trial");
      @(posedge axil_clk);
      rel = cycle + 20;
      release_last_beat(rel);
      wait_edge(rel + 1);
      pulse_resets(kind == 2, 1'b1, 4, 4);
      axil_wait(6);
      wait_frames(frames_done + exp_q.size(), 2000, "frame end trial");
      wait_core_ready("frame end trial");
      wait_idle("frame end trial");
      rd(A_STATUS, status);
      info($sformatf("%s at the end of a frame: DONE %0d", kind == 1 ? "AXI4-Lite reset" : "both resets", (status & ST_DONE) != 0));
      expect_reg(A_COUNT, 32'hFFFFFFFF, kind == 1 ? count_before + 1 : 32'd0, "FRAME_COUNT after a reset at the end of a frame");
      load_frame(pa, ca, n);
      check_no_frame(300, "after a reset at the end of a frame");
      flush_sources();
      clk_wait(2);
      write_config(c);
    end

    // one frame after all of it
    load_frame(pb, cb, n);
    void'(expect_frame(n, ob, -1));
    start_frame();
    wait_frames(frames_done + 1, 60000, "last frame of the reset test");
    wait_idle("last frame of the reset test");
    expect_reg(A_COUNT, 32'hFFFFFFFF, 32'd1, "FRAME_COUNT after the reset trials");
  endtask

  // WRITES WITH OVERLAPPING CHANNELS
  // The response of write 0 is held until the edge take_at. The address and
  // the data of write 1 are each first offered a given number of axil_clk
  // cycles from that edge, so they arrive before, with or after it.
  longint     overlap_at [2][2];  // handshake edges, [address or data][write]
  longint     overlap_b_at [2];
  logic [1:0] overlap_resp [2];

  task automatic overlap_channel(bit address, logic [11:0] addr0, logic [11:0] addr1, logic [31:0] data0,
                                 logic [31:0] data1, longint take_at, int offset);
    int guard;
    for (int k = 0; k < 2; k++) begin
      if (k == 1) wait_edge(take_at + 2 * offset - 2);
      drive_point();
      if (address) begin
        s_axil_awaddr = k == 0 ? addr0 : addr1;
        s_axil_awvalid = 1'b1;
      end else begin
        s_axil_wdata = k == 0 ? data0 : data1;
        s_axil_wstrb = 4'hF;
        s_axil_wvalid = 1'b1;
      end
      guard = 0;
      do begin
        @(posedge axil_clk);
        guard++;
      end while (!(address ? s_axil_awready : s_axil_wready) && guard < 200);
      if (guard >= 200) fail($sformatf("overlapped write %0d: %s not accepted", k, address ? "address" : "data"));
      overlap_at[address][k] = cycle;
      drive_point();
      if (address) s_axil_awvalid = 1'b0;
      else s_axil_wvalid = 1'b0;
    end
  endtask

  task automatic overlap_response(longint take_at);
    int guard;
    drive_point();
    s_axil_bready = 1'b0;
    wait_edge(take_at - 2);
    drive_point();
    s_axil_bready = 1'b1;
    for (int k = 0; k < 2; k++) begin
      guard = 0;
      do begin
        @(posedge axil_clk);
        guard++;
      end while (!s_axil_bvalid && guard < 200);
      if (guard >= 200) fail($sformatf("overlapped write %0d: no response", k));
      overlap_b_at[k] = cycle;
      overlap_resp[k] = s_axil_bresp;
    end
    repeat (8) begin
      @(posedge axil_clk);
      if (s_axil_bvalid) fail("a response with no write left open");
    end
    drive_point();
    s_axil_bready = 1'b0;
  endtask

  task automatic write_overlapped(logic [11:0] addr0, logic [31:0] data0, logic [11:0] addr1, logic [31:0] data1,
                                  int address_offset, int data_offset);
    longint take_at;
    @(posedge axil_clk);
    take_at = cycle + 20;
    fork
      overlap_channel(1'b1, addr0, addr1, data0, data1, take_at, address_offset);
      overlap_channel(1'b0, addr0, addr1, data0, data1, take_at, data_offset);
      overlap_response(take_at);
    join
    if (overlap_b_at[0] != take_at) fail($sformatf("overlapped write 0: response taken at %0d, expected %0d", overlap_b_at[0], take_at));
    if (overlap_b_at[1] <= overlap_at[0][1] || overlap_b_at[1] <= overlap_at[1][1])
      fail("overlapped write 1: response before its address and data arrived");
  endtask

  // REGISTER ACCESS RULES

  // a misplaced mark on a current beat that moves exactly at the given edge
  task automatic framing_event(longint at_edge, int index, output longint moved_at);
    beat_t  x;
    longint mark;
    x.data = store.beat_data(store.pool_next == 0 ? 0 : store.pool_next - 1, (index / 16) % 16, index % 16);
    x.last = (index % 16 != 15);
    x.user = 1'b0;
    mark = cur_xfers;
    cur_hold_until = at_edge;
    cur_q.push_back(x);
    wait (cur_xfers > mark);
    moved_at = cur_last_cycle;
    if (moved_at != at_edge) info($sformatf("misplaced beat moved at %0d, asked for %0d", moved_at, at_edge));
  endtask

  task automatic test_registers();
    cfg_t        c;
    logic [1:0]  resp;
    logic [31:0] data;
    logic [11:0] unmapped [8] = '{12'h034, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    int          invalid_rows [10] = '{0, 8, 12, 17, 100, 513, 520, 1000, 1016, 4};
    int          valid_rows [4] = '{16, 24, 504, 512};
    int          visible, same_cycle, event_visible, write_lat, index, p0, c1, o1;
    longint      edge_at, moved_at, mark, measured;
    logic [31:0] w_expect [4];
    watchdog_cycles = 200000;
    bench_init(1'b0);
    check_defaults("reset values", 1'b1);

    // identifier and address decoding
    axil_write(A_ID, 32'hFFFFFFFF, 4'hF, resp);
    expect_reg(A_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write");
    for (int a = 1; a < 4; a++) expect_reg(12'(a), 32'hFFFFFFFF, ID_VALUE, "ID at an address with bits 1:0 set");
    wr(A_ROWS + 12'h3, 32'd64);
    expect_reg(A_ROWS, 32'h3FF, 32'd64, "FRAME_ROWS written at offset 0x013");

    // read back with full strobes
    wr(A_IRQ_EN, 32'hFFFFFFFF);
    expect_reg(A_IRQ_EN, 32'hE, 32'hE, "IRQ_ENABLE");
    wr(A_IRQ_EN, 32'h0);
    expect_reg(A_IRQ_EN, 32'hE, 32'h0, "IRQ_ENABLE");
    wr(A_SHIFT, 32'h5);
    expect_reg(A_SHIFT, 32'hF, 32'h5, "SAD_SHIFT");
    for (int e = 0; e < 4; e++) begin
      w_expect[e] = 32'h0F1E2D3C + 32'h10203040 * e;
      wr(A_WEIGHT0 + 12'(4 * e), w_expect[e]);
    end
    for (int e = 0; e < 4; e++) expect_reg(A_WEIGHT0 + 12'(4 * e), 32'hFFFFFFFF, w_expect[e], "WEIGHT");

    // address and data apart, in either order
    axil_write_apart(A_SHIFT, 32'h6, 1'b1, 3, resp);
    if (resp != OKAY) fail($sformatf("write with its data three cycles after the address answered %0d", resp));
    expect_reg(A_SHIFT, 32'hF, 32'h6, "SAD_SHIFT written address first");
    axil_write_apart(A_SHIFT, 32'h7, 1'b0, 3, resp);
    if (resp != OKAY) fail($sformatf("write with its address three cycles after the data answered %0d", resp));
    expect_reg(A_SHIFT, 32'hF, 32'h7, "SAD_SHIFT written data first");
    wr(A_SHIFT, 32'h5);

    // address and data of the next write before, with and after the response of the last
    begin
      logic [11:0] addr0, addr1;
      logic [31:0] data0, data1;
      logic [1:0]  resp0, resp1;
      for (int a = -3; a <= 3; a++) begin
        for (int w = -3; w <= 3; w++) begin
          int kind;
          kind = (a + 3 + w + 3) % 3;
          data0 = frame_store::mix(32'(100 * a + w));
          data1 = frame_store::mix(data0);
          addr0 = kind == 2 ? 12'h100 : A_WEIGHT0 + 12'h4;
          addr1 = kind == 1 ? 12'h7FC : A_WEIGHT0 + 12'h8;
          write_overlapped(addr0, data0, addr1, data1, a, w);
          resp0 = kind == 2 ? SLVERR : OKAY;
          resp1 = kind == 1 ? SLVERR : OKAY;
          if (overlap_resp[0] != resp0 || overlap_resp[1] != resp1)
            fail($sformatf("overlapped writes with offsets %0d and %0d answered %0d and %0d, expected %0d and %0d",
                           a, w, overlap_resp[0], overlap_resp[1], resp0, resp1));
          if (kind != 2) w_expect[1] = data0;
          if (kind != 1) w_expect[2] = data1;
          for (int e = 1; e <= 2; e++)
            expect_reg(A_WEIGHT0 + 12'(4 * e), 32'hFFFFFFFF, w_expect[e],
                       $sformatf("WEIGHT%0d after overlapped writes, offsets %0d and %0d", e, a, w));
        end
      end
    end

    // byte strobes
    wr(A_WEIGHT0, 32'h11223344);
    axil_write(A_WEIGHT0, 32'hAABBCCDD, 4'b0101, resp);
    expect_reg(A_WEIGHT0, 32'hFFFFFFFF, 32'h11BB33DD, "WEIGHT0 after strobes 0101");
    axil_write(A_WEIGHT0, 32'h55667788, 4'b1010, resp);
    expect_reg(A_WEIGHT0, 32'hFFFFFFFF, 32'h55BB77DD, "WEIGHT0 after strobes 1010");
    axil_write(A_WEIGHT0, 32'h0, 4'b0000, resp);
    expect_reg(A_WEIGHT0, 32'hFFFFFFFF, 32'h55BB77DD, "WEIGHT0 after strobes 0000");
    w_expect[0] = 32'h55BB77DD;
    wr(A_ROWS, 32'h118);
    axil_write(A_ROWS, 32'h20, 4'b0001, resp);
    if (resp != OKAY) fail($sformatf("FRAME_ROWS byte write to 288 answered %0d", resp));
    expect_reg(A_ROWS, 32'h3FF, 32'd288, "FRAME_ROWS after a byte write");
    axil_write(A_CTRL, CTRL_CONT | CTRL_BYPASS | CTRL_START, 4'b0000, resp);
    expect_reg(A_CTRL, 32'hF, 32'h0, "CTRL after a write with no strobes");
    expect_reg(A_STATUS, ST_APPLY | ST_BUSY, 32'h0, "STATUS after a CTRL write with no strobes");
    axil_write(A_IRQ_EN, 32'hE, 4'b1110, resp);
    expect_reg(A_IRQ_EN, 32'hE, 32'h0, "IRQ_ENABLE after a write without byte 0");

    // unmapped addresses
    foreach (unmapped[k]) begin
      axil_read(unmapped[k], data, resp);
      if (resp != SLVERR || data != 0) fail($sformatf("read of unmapped %03h: %08h answered %0d", unmapped[k], data, resp));
      axil_write(unmapped[k], 32'hFFFFFFFF, 4'hF, resp);
      if (resp != SLVERR) fail($sformatf("write to unmapped %03h answered %0d", unmapped[k], resp));
    end
    expect_reg(A_ROWS, 32'h3FF, 32'd288, "FRAME_ROWS after unmapped writes");
    expect_reg(A_SHIFT, 32'hF, 32'h5, "SAD_SHIFT after unmapped writes");
    for (int e = 0; e < 4; e++) expect_reg(A_WEIGHT0 + 12'(4 * e), 32'hFFFFFFFF, w_expect[e], "WEIGHT after unmapped writes");
    expect_reg(A_IRQ_EN, 32'hE, 32'h0, "IRQ_ENABLE after unmapped writes");
    expect_reg(A_CTRL, 32'hF, 32'h0, "CTRL after unmapped writes");
    expect_reg(A_STATUS, 32'h3F, 32'h0, "STATUS after unmapped writes");

    // FRAME_ROWS validation, CONFIG_ERR and irq
    wr(A_IRQ_EN, 32'h8);
    foreach (invalid_rows[k]) begin
      axil_write(A_ROWS, invalid_rows[k], 4'hF, resp);
      if (resp != SLVERR) fail($sformatf("FRAME_ROWS write of %0d answered %0d, expected SLVERR", invalid_rows[k], resp));
      expect_reg(A_ROWS, 32'h3FF, 32'd288, $sformatf("FRAME_ROWS after refusing %0d", invalid_rows[k]));
      expect_reg(A_STATUS, ST_CONFIG, ST_CONFIG, $sformatf("CONFIG_ERR after refusing %0d", invalid_rows[k]));
      if (k == 0) begin
        axil_wait(2);
        if (irq !== 1'b1) fail("irq is low with CONFIG_ERR set and enabled");
        wr(A_STATUS, ST_CONFIG);
        expect_reg(A_STATUS, ST_CONFIG, 32'h0, "CONFIG_ERR after W1C");
        axil_wait(2);
        if (irq !== 1'b0) fail("irq stays high after CONFIG_ERR was cleared");
      end
    end
    wr(A_IRQ_EN, 32'h0);
    axil_wait(2);
    if (irq !== 1'b0) fail("irq is high with CONFIG_ERR set but not enabled");
    wr(A_STATUS, ST_CONFIG);
    foreach (valid_rows[k]) begin
      wr(A_ROWS, valid_rows[k]);
      expect_reg(A_ROWS, 32'h3FF, valid_rows[k], "FRAME_ROWS");
    end
    expect_reg(A_STATUS, ST_CONFIG, 32'h0, "CONFIG_ERR after valid FRAME_ROWS writes");

    // CTRL fields
    wr(A_CTRL, CTRL_APPLY);
    expect_reg(A_CTRL, 32'hF, 32'h0, "CTRL after APPLY");
    expect_reg(A_STATUS, ST_APPLY, ST_APPLY, "APPLY_PENDING after APPLY");
    wr(A_CTRL, CTRL_CONT | CTRL_BYPASS);
    expect_reg(A_CTRL, 32'hF, CTRL_CONT | CTRL_BYPASS, "CTRL");
    wr(A_CTRL, 32'h0);
    expect_reg(A_CTRL, 32'hF, 32'h0, "CTRL");

    // same-cycle read and write, and when a write becomes visible
    visible = -1;
    same_cycle = 0;
    for (int phase = 0; phase < 4; phase++) write_read_race(A_SHIFT, 32'h3, 32'h9, phase, visible, same_cycle);
    for (int phase = 0; phase < 4; phase++) write_read_race(A_WEIGHT0 + 12'hC, 32'h01020304, 32'hA0B0C0D0, phase, visible, same_cycle);
    info($sformatf("a write is visible to reads accepted %0d cycles after it; %0d same-cycle pairs", visible, same_cycle));
    if (same_cycle == 0) fail("no read was accepted in the cycle of a write to the same register");
    if (visible < 0) fail("no read saw a new register value");

    // W1C of FRAMING_ERR against a new framing event
    c = default_cfg(16);
    write_config(c);
    axil_wait(1);
    mark = cycle;
    wr(A_IRQ_EN, 32'h4);
    write_lat = int'(last_write_cycle - mark);
    p0 = speckle_frame(16, seed, 1);
    push_frame(1'b0, p0, 1, -1);
    void'(cur_q.pop_back());
    start_frame();
    clk_wait(200);
    index = 15;
    event_visible = -1;
    for (int phase = 0; phase < 4; phase++) begin
      // reads of STATUS around one event
      logic [31:0] st;
      bit          seen_set;
      wr(A_STATUS, ST_FRAMING);
      expect_reg(A_STATUS, ST_FRAMING, 32'h0, "FRAMING_ERR before an event");
      @(posedge axil_clk);
      edge_at = cycle + 40;
      race_ar.delete();
      race_value.delete();
      fork
        framing_event(edge_at, index, moved_at);
        begin
          axil_wait(16 + phase);
          for (int k = 0; k < 12; k++) begin
            axil_read(A_STATUS, st, resp);
            race_ar.push_back(last_ar_cycle);
            race_value.push_back(st & ST_FRAMING);
          end
        end
      join
      index++;
      seen_set = 1'b0;
      foreach (race_ar[k]) begin
        if (seen_set && race_value[k] == 0) fail("FRAMING_ERR read as set and then as clear with no write");
        if (race_value[k] != 0) begin
          seen_set = 1'b1;
          if (event_visible < 0 || race_ar[k] - moved_at < event_visible) event_visible = int'(race_ar[k] - moved_at);
        end
      end
      if (!seen_set) fail("FRAMING_ERR was not set by a misplaced TLAST");
    end
    info($sformatf("a framing event is visible to reads accepted %0d cycles after its beat", event_visible));
    if (event_visible >= 0 && visible >= 0) begin
      for (int d = -2; d <= 2; d += 2) begin
        longint w_at, target;
        bit     expected_set;
        wr(A_STATUS, ST_FRAMING);
        expect_reg(A_STATUS, ST_FRAMING, 32'h0, "FRAMING_ERR before a W1C trial");
        @(posedge axil_clk);
        edge_at = cycle + 60;
        target = edge_at + event_visible - visible + d;
        fork
          framing_event(edge_at, index, moved_at);
          begin
            wait_edge(target - write_lat);
            axil_write(A_STATUS, ST_FRAMING, 4'hF, resp);
            w_at = last_write_cycle;
          end
        join
        index++;
        axil_wait(8);
        expected_set = (w_at + visible <= moved_at + event_visible);
        rd(A_STATUS, data);
        info($sformatf("W1C %0d cycles from the event's visible cycle: FRAMING_ERR %0d",
                       (w_at + visible) - (moved_at + event_visible), (data & ST_FRAMING) != 0));
        if (((data & ST_FRAMING) != 0) != expected_set)
          fail($sformatf("W1C of FRAMING_ERR %0d cycles from a new event leaves the bit %0d, expected %0d",
                         (w_at + visible) - (moved_at + event_visible), (data & ST_FRAMING) != 0, expected_set));
      end
    end
    axil_wait(2);
    if (irq !== ((data & ST_FRAMING) != 0)) fail("irq does not follow FRAMING_ERR and IRQ_ENABLE");
    pulse_resets(1'b1, 1'b0, 4, 4);
    wait_core_ready("after the framing events");
    flush_sources();
    clk_wait(2);
    wr(A_STATUS, ST_FRAMING | ST_DONE | ST_CONFIG);

    // a frame: BUSY, DONE, irq and the core counters
    p0 = speckle_frame(16, seed, 0);
    c1 = speckle_frame(16, seed, 1);
    o1 = store.make_output(p0, c1, c);
    load_frame(p0, c1, 16);
    void'(expect_frame(16, o1, -1));
    wr(A_IRQ_EN, 32'h2);
    start_frame();
    expect_reg(A_STATUS, ST_BUSY | ST_DONE, ST_BUSY, "STATUS while a frame runs");
    axil_wait(2);
    if (irq !== 1'b0) fail("irq is high while the frame runs");
    wait_frames(1, 60000, "register test frame");
    wait_idle("register test frame");
    expect_reg(A_STATUS, ST_BUSY | ST_DONE, ST_DONE, "STATUS after a frame");
    axil_wait(2);
    if (irq !== 1'b1) fail("irq is low with DONE set and enabled");
    expect_reg(A_COUNT, 32'hFFFFFFFF, 32'd1, "FRAME_COUNT");
    rd(A_CYCLES, data);
    measured = frame_last_cycle[0] - start_cycle;
    info($sformatf("FRAME_CYCLES %0d, %0d cycles from the START write to the last beat", data, measured));
    if (data > measured || measured - data > 16)
      fail($sformatf("FRAME_CYCLES %0d against %0d cycles from the START write to the last beat", data, measured));
    wr(A_STATUS, ST_DONE);
    expect_reg(A_STATUS, ST_DONE, 32'h0, "DONE after W1C");
    axil_wait(2);
    if (irq !== 1'b0) fail("irq stays high after DONE was cleared");
  endtask

  // OUTPUT BACK-PRESSURE
  task automatic test_backpressure();
    cfg_t   c;
    int     n, p0, c1, o1;
    longint cur_at_hold, prior_at_hold;
    watchdog_cycles = 200000;
    n = 48;
    c = default_cfg(n);
    p0 = speckle_frame(n, seed, 0);
    c1 = speckle_frame(n, seed, 1);
    o1 = store.make_output(p0, c1, c);
    bench_init(1'b0);
    write_config(c);
    cur_gap_pct = 20;
    prior_gap_pct = 20;
    sink_random_pct = 40;
    load_frame(p0, c1, n);
    void'(expect_frame(n, o1, -1));
    start_frame();
    wait_blend(16 * n / 2, 100000, "first half of the back-pressure frame");
    sink_hold_from = cycle + 1;
    sink_hold_to = cycle + 5001;
    cur_at_hold = cur_xfers;
    prior_at_hold = prior_xfers;
    clk_wait(5000);
    info($sformatf("during 5,000 cycles without TREADY the streams took %0d current and %0d prior beats",
                   cur_xfers - cur_at_hold, prior_xfers - prior_at_hold));
    wait_frames(1, 100000, "back-pressure frame");
    wait_idle("back-pressure frame");
  endtask

  // START WHILE A FRAME RUNS
  task automatic test_start_queue();
    cfg_t        ca, cb;
    int          p1, c1, o1, p2, c2, o2, p3, c3;
    watchdog_cycles = 200000;
    ca = default_cfg(16);
    cb = default_cfg(16);
    cb.weights = ramp_weights(40, 12);
    p1 = speckle_frame(16, seed, 0);
    c1 = speckle_frame(16, seed, 1);
    o1 = store.make_output(p1, c1, ca);
    p2 = speckle_frame(16, seed + 1, 0);
    c2 = speckle_frame(16, seed + 1, 1);
    o2 = store.make_output(p2, c2, cb);
    p3 = speckle_frame(16, seed + 2, 0);
    c3 = speckle_frame(16, seed + 2, 1);
    bench_init(1'b0);
    write_config(ca);
    load_frame(p1, c1, 16);
    load_frame(p2, c2, 16);
    load_frame(p3, c3, 16);
    void'(expect_frame(16, o1, -1));
    void'(expect_frame(16, o2, -1));
    start_frame();
    clk_wait(2000);
    write_weights(cb.weights);
    start_frame();
    expect_reg(A_CTRL, CTRL_START, CTRL_START, "START while a frame is queued");
    start_frame();
    expect_reg(A_CTRL, CTRL_START, CTRL_START, "START after a second START");
    wait_frames(2, 60000, "queued frame");
    wait_idle("queued frame");
    expect_reg(A_CTRL, CTRL_START, 32'h0, "START after the queued frame began");
    check_no_frame(3000, "after the queued frame");
    expect_reg(A_COUNT, 32'hFFFFFFFF, 32'd2, "FRAME_COUNT after START was written three times");
    flush_sources();
    clk_wait(2);

    // a queued START acknowledged on each phase of axil_clk
    o1 = store.make_output(p1, c1, cb);
    for (int d = 0; d < 4; d++) begin
      longint rel;
      int     done_before;
      load_frame(p1, c1, 16);
      load_frame(p2, c2, 16);
      void'(expect_frame(16, o1, -1));
      void'(expect_frame(16, o2, -1));
      done_before = frames_done;
      start_frame();
      hold_last_beat(blend_xfers + 16 * 16 - 1, "frame before a queued START");
      start_frame();
      expect_reg(A_CTRL, CTRL_START, CTRL_START, "START queued behind a running frame");
      @(posedge axil_clk);
      rel = cycle + 20 + d;
      release_last_beat(rel);
      wait_edge(rel + 100);
      expect_reg(A_CTRL, CTRL_START, 32'h0, $sformatf("START once the queued frame began, last beat %0d cycles after an axil_clk edge", 20 + d));
      wait_frames(done_before + 2, 60000, "queued frame");
      wait_idle("queued frame");
      load_frame(p3, c3, 16);
      check_no_frame(500, "after a queued frame");
      flush_sources();
      clk_wait(2);
    end
    expect_reg(A_COUNT, 32'hFFFFFFFF, 32'd10, "FRAME_COUNT after the queued START trials");
  endtask

  // BYPASS
  task automatic test_bypass();
    cfg_t c_bypass, c_normal;
    int   n, p0, c1, c2, c3, o3;
    watchdog_cycles = 200000;
    n = 16;
    c_normal = default_cfg(n);
    c_bypass = c_normal;
    c_bypass.bypass = 1'b1;
    p0 = speckle_frame(n, seed, 0);
    c1 = speckle_frame(n, seed, 1);
    c2 = speckle_frame(n, seed, 2);
    c3 = speckle_frame(n, seed, 3);
    o3 = store.make_output(p0, c3, c_normal);
    bench_init(1'b0);
    write_config(c_bypass);
    ctrl_cont = 1'b1;
    push_frame(1'b1, p0, n, -1);
    push_frame(1'b0, c1, n, -1);
    push_frame(1'b0, c2, n, -1);
    push_frame(1'b0, c3, n, -1);
    void'(expect_frame(n, c1, -1));
    void'(expect_frame(n, c2, -1));
    void'(expect_frame(n, o3, -1));
    prior_must_idle = 1'b1;
    start_frame();
    wait_blend(16 * n + 16, 60000, "second bypass frame");
    ctrl_bypass = 1'b0;
    wr(A_CTRL, ctrl_bits(CTRL_APPLY));
    wait (frames_done >= 2);
    prior_must_idle = 1'b0;
    if (prior_xfers != 0) fail($sformatf("%0d prior beats were taken in BYPASS frames", prior_xfers));
    wait_blend(32 * n + 16, 60000, "frame after BYPASS");
    set_continuous(1'b0);
    wait_frames(3, 60000, "frame after BYPASS");
    wait_idle("bypass");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = frame_store::mix(seed);
    info($sformatf("test %s seed %0d period %0.3f ns", test, seed, period_ns));
    case (test)
      "workload":       test_workload();
      "frames":         test_frames();
      "late_current":   test_late_current();
      "cases":          test_cases();
      "start_reset":    test_start_reset();
      "midframe_reset": test_midframe_reset();
      "apply":          test_apply();
      "resets":         test_resets();
      "registers":      test_registers();
      "backpressure":   test_backpressure();
      "start_queue":    test_start_queue();
      "bypass":         test_bypass();
      default:          fail($sformatf("unknown test %s", test));
    endcase
    if (exp_q.size() != 0) fail($sformatf("%0d expected frames never completed", exp_q.size()));
    finish_bench();
  end

endmodule
