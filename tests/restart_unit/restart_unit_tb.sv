`timescale 1ns/1ps
package restart_unit_pkg;

  // Every output of the sequencer but weights
  typedef struct packed {
    logic        start_ack;
    logic        apply_ack;
    logic        done_pulse;
    logic        busy;
    logic [31:0] frame_count;
    logic [31:0] frame_cycles;
    logic [9:0]  frame_rows;
    logic [3:0]  sad_shift;
    logic        bypass;
    logic        motion_off;
    logic        frame_start;
    logic        frame_active;
    logic [9:0]  prior_low_row;
    logic [5:0]  prior_left_tile_row;
    logic [9:0]  cur_low_row;
    logic [31:0] discarded_beats;
    logic        framing_pulse;
    logic        prd_valid;
    logic [5:0]  prd_slot;
    logic [3:0]  prd_col;
    logic        krd_valid;
    logic [4:0]  krd_slot;
    logic [3:0]  krd_col;
    logic        brd_valid;
    logic [4:0]  brd_slot;
    logic [3:0]  brd_col;
    logic        sad_valid;
    logic        sad_first;
    logic        sad_last;
    logic [4:0]  sad_offset;
    logic        med_start;
    logic [5:0]  med_row;
    logic [3:0]  med_col;
    logic        wrp_valid;
    logic [3:0]  wrp_t;
    logic [8:0]  wrp_row;
    logic [3:0]  wrp_col;
  } ports_t;

  function automatic string first_difference(ports_t a, ports_t b);
    if (a.start_ack !== b.start_ack) return "start_ack";
    if (a.apply_ack !== b.apply_ack) return "apply_ack";
    if (a.done_pulse !== b.done_pulse) return "done_pulse";
    if (a.busy !== b.busy) return "busy";
    if (a.frame_count !== b.frame_count) return "frame_count";
    if (a.frame_cycles !== b.frame_cycles) return "frame_cycles";
    if (a.frame_rows !== b.frame_rows) return "frame_rows";
    if (a.sad_shift !== b.sad_shift) return "sad_shift";
    if (a.bypass !== b.bypass) return "bypass";
    if (a.motion_off !== b.motion_off) return "motion_off";
    if (a.frame_start !== b.frame_start) return "frame_start";
    if (a.frame_active !== b.frame_active) return "frame_active";
    if (a.prior_low_row !== b.prior_low_row) return "prior_low_row";
    if (a.prior_left_tile_row !== b.prior_left_tile_row) return "prior_left_tile_row";
    if (a.cur_low_row !== b.cur_low_row) return "cur_low_row";
    if (a.discarded_beats !== b.discarded_beats) return "discarded_beats";
    if (a.framing_pulse !== b.framing_pulse) return "framing_pulse";
    if (a.prd_valid !== b.prd_valid) return "prd_valid";
    if (a.prd_slot !== b.prd_slot) return "prd_slot";
    if (a.prd_col !== b.prd_col) return "prd_col";
    if (a.krd_valid !== b.krd_valid) return "krd_valid";
    if (a.krd_slot !== b.krd_slot) return "krd_slot";
    if (a.krd_col !== b.krd_col) return "krd_col";
    if (a.brd_valid !== b.brd_valid) return "brd_valid";
    if (a.brd_slot !== b.brd_slot) return "brd_slot";
    if (a.brd_col !== b.brd_col) return "brd_col";
    if (a.sad_valid !== b.sad_valid) return "sad_valid";
    if (a.sad_first !== b.sad_first) return "sad_first";
    if (a.sad_last !== b.sad_last) return "sad_last";
    if (a.sad_offset !== b.sad_offset) return "sad_offset";
    if (a.med_start !== b.med_start) return "med_start";
    if (a.med_row !== b.med_row) return "med_row";
    if (a.med_col !== b.med_col) return "med_col";
    if (a.wrp_valid !== b.wrp_valid) return "wrp_valid";
    if (a.wrp_t !== b.wrp_t) return "wrp_t";
    if (a.wrp_row !== b.wrp_row) return "wrp_row";
    if (a.wrp_col !== b.wrp_col) return "wrp_col";
    return "";
  endfunction

endpackage

// One sequencer with its own register file and stream models, so that a side that starts a frame by itself keeps
// a consistent world. MUTANT picks the module that the mutated copy was renamed to.
module restart_unit_side #(
  parameter bit MUTANT = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    axil_rst_n,
  input  logic                    continuous,
  input  logic                    start_write,  // a write of CTRL.START
  input  logic [127:0]            shd_weights,
  output restart_unit_pkg::ports_t ports,
  output logic [127:0]            weights,
  output logic                    restart,
  output logic                    frame_end,
  output logic                    start_level,
  output logic                    apply_pending
);

  // REGISTER FILE
  // The register file has its own reset, so a core reset leaves these two alone, as it does in the block. START
  // is dropped while the core is in reset.
  logic start_ack;
  logic apply_ack;

  always_ff @(posedge clk) begin
    if (!axil_rst_n) begin
      start_level <= 1'b0;
      apply_pending <= 1'b0;
    end else begin
      start_level <= (start_level | start_write) & ~start_ack & rst_n;
      apply_pending <= (apply_pending & ~apply_ack) | start_write;
    end
  end

  // STREAMS
  // Both strips hold every row of the frame and the read buffer is always empty. The output stream sends each
  // tile row as soon as the sequencer releases it.
  logic [9:0] frame_rows;
  logic [9:0] cur_low_row;
  logic [9:0] rows_sent;

  always_ff @(posedge clk) begin
    rows_sent <= cur_low_row;
  end

  // SEQUENCER
  `define RESTART_UNIT_PORTS \
    .clk             (clk), \
    .rst_n           (rst_n), \
    .start_level     (start_level), \
    .axil_in_reset   (~axil_rst_n), \
    .continuous      (continuous), \
    .apply_pending   (apply_pending), \
    .shd_frame_rows  (10'd16), \
    .shd_sad_shift   (4'd8), \
    .shd_bypass      (1'b0), \
    .shd_motion_off  (1'b0), \
    .shd_weights     (shd_weights), \
    .start_ack       (start_ack), \
    .apply_ack       (apply_ack), \
    .done_pulse      (ports.done_pulse), \
    .busy            (ports.busy), \
    .frame_count     (ports.frame_count), \
    .frame_cycles    (ports.frame_cycles), \
    .frame_rows      (frame_rows), \
    .sad_shift       (ports.sad_shift), \
    .bypass          (ports.bypass), \
    .motion_off      (ports.motion_off), \
    .weights         (weights), \
    .frame_start     (ports.frame_start), \
    .frame_active    (ports.frame_active), \
    .prior_low_row   (ports.prior_low_row), \
    .prior_left_tile_row (ports.prior_left_tile_row), \
    .cur_low_row     (cur_low_row), \
    .prior_rows      (frame_rows), \
    .cur_rows        (frame_rows), \
    .rbuf_empty      (1'b1), \
    .rows_sent       (rows_sent), \
    .prior_discard   (1'b0), \
    .cur_discard     (1'b0), \
    .prior_framing   (1'b0), \
    .cur_framing     (1'b0), \
    .discarded_beats (ports.discarded_beats), \
    .framing_pulse   (ports.framing_pulse), \
    .prd_valid       (ports.prd_valid), \
    .prd_slot        (ports.prd_slot), \
    .prd_col         (ports.prd_col), \
    .krd_valid       (ports.krd_valid), \
    .krd_slot        (ports.krd_slot), \
    .krd_col         (ports.krd_col), \
    .brd_valid       (ports.brd_valid), \
    .brd_slot        (ports.brd_slot), \
    .brd_col         (ports.brd_col), \
    .sad_valid       (ports.sad_valid), \
    .sad_first       (ports.sad_first), \
    .sad_last        (ports.sad_last), \
    .sad_offset      (ports.sad_offset), \
    .med_start       (ports.med_start), \
    .med_row         (ports.med_row), \
    .med_col         (ports.med_col), \
    .med_vy          (7'd64), \
    .wrp_valid       (ports.wrp_valid), \
    .wrp_t           (ports.wrp_t), \
    .wrp_row         (ports.wrp_row), \
    .wrp_col         (ports.wrp_col)

  if (MUTANT) begin : g_mutant
    sequencer_mutant dut (`RESTART_UNIT_PORTS);
    assign restart = dut.restart;
    assign frame_end = dut.frame_end;
  end else begin : g_metal
    sequencer dut (`RESTART_UNIT_PORTS);
    assign restart = dut.restart;
    assign frame_end = dut.frame_end;
  end

  `undef RESTART_UNIT_PORTS

  assign ports.start_ack = start_ack;
  assign ports.apply_ack = apply_ack;
  assign ports.frame_rows = frame_rows;
  assign ports.cur_low_row = cur_low_row;

endmodule

module restart_unit_tb;
  import restart_unit_pkg::*;

  localparam logic [127:0] FIRST_WEIGHTS = 128'h0f0e0d0c_0b0a0908_07060504_03020100;
  localparam logic [127:0] SECOND_WEIGHTS = 128'h1f1e1d1c_1b1a1918_17161514_13121110;
  localparam logic [127:0] THIRD_WEIGHTS = 128'h2f2e2d2c_2b2a2928_27262524_23222120;
  localparam int POWER_ON_CYCLES = 6;
  localparam int WEIGHT_WRITE_CYCLE = 100;  // into the first frame
  localparam int START_CYCLE = 64;          // after the test reset's first edge
  localparam int CYCLE_LIMIT = 100000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;
  logic         continuous = 1'b0;
  logic         start_write = 1'b0;
  logic [127:0] shd_weights = '0;

  ports_t       metal_ports;
  ports_t       mutant_ports;
  logic [127:0] metal_weights;
  logic [127:0] mutant_weights;
  logic         metal_restart;
  logic         mutant_restart;
  logic         metal_frame_end;
  logic         mutant_frame_end;
  logic         metal_start_level;
  logic         mutant_start_level;
  logic         metal_apply_pending;
  logic         mutant_apply_pending;

  restart_unit_side #(.MUTANT(1'b0)) metal (
    .clk, .rst_n, .axil_rst_n, .continuous, .start_write, .shd_weights,
    .ports         (metal_ports),
    .weights       (metal_weights),
    .restart       (metal_restart),
    .frame_end     (metal_frame_end),
    .start_level   (metal_start_level),
    .apply_pending (metal_apply_pending)
  );

  restart_unit_side #(.MUTANT(1'b1)) mutant (
    .clk, .rst_n, .axil_rst_n, .continuous, .start_write, .shd_weights,
    .ports         (mutant_ports),
    .weights       (mutant_weights),
    .restart       (mutant_restart),
    .frame_end     (mutant_frame_end),
    .start_level   (mutant_start_level),
    .apply_pending (mutant_apply_pending)
  );

  always #6.0 clk = ~clk;

  // CYCLE COUNT
  // Cycle 0 is the state after the test reset's first edge, which is also the frame's last edge.
  int cycle = -1;
  bit test_reset = 1'b0;

  always @(posedge clk) begin
    if (test_reset) cycle <= cycle + 1;
  end

  // COMPARISON
  int    errors = 0;
  bit    early_difference = 1'b0;
  int    flag_cycles = 0;
  bit    flag_at_release;
  int    port_first = -1;
  string port_name = "";
  int    weights_first = -1;
  int    weights_last = -1;
  int    copy_cycle = -1;
  int    reset_cycles;

  task automatic fail(string message);
    errors++;
    $error("RESTART UNIT FAIL: %s", message);
  endtask

  always @(negedge clk) begin
    string name;
    name = first_difference(metal_ports, mutant_ports);
    // Only the first difference before the reset is reported, since a wrong copy differs in every cycle.
    if (cycle < 0) begin
      if (!early_difference) begin
        if (name == "" && metal_weights !== mutant_weights) name = "weights";
        if (name == "" && metal_restart !== mutant_restart) name = "restart";
        if (name != "") begin
          early_difference = 1'b1;
          fail($sformatf("%s differs before the test reset", name));
        end
      end
    end else begin
      if (metal_restart !== mutant_restart) begin
        flag_cycles++;
        if (metal_restart !== 1'b0 || mutant_restart !== 1'b1)
          fail($sformatf("cycle %0d: restart is %b in the metal sequencer and %b in the mutant", cycle,
                         metal_restart, mutant_restart));
      end
      if (cycle == reset_cycles - 1) flag_at_release = mutant_restart;
      if (name != "" && port_first < 0) begin
        port_first = cycle;
        port_name = name;
        $display("cycle %0d: %s differs first, metal %p, mutant %p", cycle, name, metal_ports, mutant_ports);
      end
      if (metal_weights !== mutant_weights) begin
        if (weights_first < 0) weights_first = cycle;
        weights_last = cycle;
      end
      if (cycle > START_CYCLE && copy_cycle < 0 && metal_ports.apply_ack) copy_cycle = cycle;
    end
  end

  // RUN
  task automatic write_start();
    @(negedge clk) start_write = 1'b1;
    @(negedge clk) start_write = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles) || reset_cycles < 1) begin
      $error("RESTART UNIT FAIL: give the test reset's length as +reset_cycles=N");
      $finish;
    end

    repeat (POWER_ON_CYCLES) @(posedge clk);
    @(negedge clk) begin
      rst_n = 1'b1;
      axil_rst_n = 1'b1;
    end

    // FIRST FRAME
    continuous = 1'b1;
    shd_weights = FIRST_WEIGHTS;
    write_start();
    repeat (WEIGHT_WRITE_CYCLE) @(negedge clk);
    shd_weights = SECOND_WEIGHTS;

    // TEST RESET
    // rst_n falls before the edge at which the frame ends, so the frame's end and the reset share that edge.
    for (int k = 0; !metal_frame_end; k++) begin
      if (k == CYCLE_LIMIT) begin
        fail("the first frame did not end");
        $finish;
      end
      @(negedge clk);
    end
    rst_n = 1'b0;
    test_reset = 1'b1;
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    continuous = 1'b0;

    // NEXT START
    // New weights are written with it, as software does after a reset.
    while (cycle < START_CYCLE - 1) @(negedge clk);
    shd_weights = THIRD_WEIGHTS;
    write_start();
    for (int k = 0; metal_ports.busy || mutant_ports.busy || metal_start_level || mutant_start_level
                    || metal_apply_pending || mutant_apply_pending; k++) begin
      if (k == CYCLE_LIMIT) begin
        fail("the sequencers did not come to rest after the START");
        $finish;
      end
      @(negedge clk);
    end
    repeat (16) @(negedge clk);

    // ROW OF THE TABLE
    $display("reset %0d cycle%0s: restart differs %0d cycle%0s and is %0s at release; other outputs %0s; weights %0s",
             reset_cycles, reset_cycles == 1 ? "" : "s", flag_cycles, flag_cycles == 1 ? "" : "s",
             flag_at_release ? "set" : "clear",
             port_first < 0 ? "equal" : $sformatf("differ from cycle %0d (%0s)", port_first, port_name),
             weights_first < 0 ? "equal"
             : $sformatf("differ in cycles %0d to %0d, the START's copy is at cycle %0d", weights_first, weights_last,
                         copy_cycle));

    // EXPECTED
    // Record X1's table: the flag differs for one cycle. After a reset of two cycles or more the outputs agree and
    // the weights agree again from the START's copy on. After one cycle the mutant starts a frame by itself and
    // its weights stay apart after the START.
    if (flag_cycles != 1) fail($sformatf("restart differs in %0d cycles, expected 1", flag_cycles));
    if (flag_at_release !== (reset_cycles == 1))
      fail($sformatf("the mutant's restart is %b at release", flag_at_release));
    if (weights_first != 1) fail($sformatf("the weights differ first in cycle %0d, expected 1", weights_first));
    if (copy_cycle < 0) fail("the metal sequencer took no copy after the START");
    if (reset_cycles == 1) begin
      if (port_first != 1 || port_name != "apply_ack")
        fail($sformatf("the outputs differ first in cycle %0d at '%s', expected cycle 1 at apply_ack", port_first,
                       port_name));
      if (weights_last < copy_cycle) fail("the weights agree after the START");
    end else begin
      if (port_first >= 0) fail($sformatf("%s differs in cycle %0d", port_name, port_first));
      if (weights_last != copy_cycle - 1)
        fail($sformatf("the weights differ last in cycle %0d, expected %0d", weights_last, copy_cycle - 1));
    end

    if (errors == 0) $display("RESTART UNIT PASS");
    else $display("RESTART UNIT FAIL: %0d mismatches", errors);
    $finish;
  end

  // DIRECTION
  // In the cycle after the reset's second edge the metal sequencer still holds the first frame's weights and
  // the mutant the shadow set.
  always @(negedge clk) begin
    if (cycle == 1 && (metal_weights !== FIRST_WEIGHTS || mutant_weights !== SECOND_WEIGHTS))
      fail($sformatf("cycle 1: weights %h in the metal sequencer and %h in the mutant", metal_weights,
                     mutant_weights));
  end

endmodule
