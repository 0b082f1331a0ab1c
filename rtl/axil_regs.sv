// AXI4-Lite register file: control, status, shadow configuration and interrupt.
module axil_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  input  logic         start_ack,
  input  logic         apply_ack,
  input  logic         done_pulse,
  input  logic         framing_pulse,
  input  logic         busy,
  input  logic         core_in_reset,
  input  logic [31:0]  discarded_beats,
  input  logic [31:0]  frame_count,
  input  logic [31:0]  frame_cycles,

  output logic         start_level,
  output logic         continuous,
  output logic         apply_pending,
  output logic [9:0]   shd_frame_rows,
  output logic [3:0]   shd_sad_shift,
  output logic         shd_bypass,
  output logic [127:0] shd_weights
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // WRITE CHANNELS
  // AW and W are held until both have arrived. The write takes effect in
  // the cycle after that and its response follows.
  logic        aw_full;
  logic        w_full;
  logic        resp_pending;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        aw_take;
  logic        w_take;
  logic        b_take;
  logic        commit;
  logic        write_error;

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign b_take = s_axil_bvalid & s_axil_bready;
  assign commit = aw_full & w_full & ~resp_pending;

  // BVALID is cleared by the port reset two edges ahead of the slots, so a
  // committed write is marked here, on the slots' own reset, and never
  // commits again while they are still full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      resp_pending <= 1'b0;
    end else begin
      aw_full <= aw_take | (aw_full & ~b_take);
      w_full <= w_take | (w_full & ~b_take);
      resp_pending <= commit | (resp_pending & ~b_take);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      write_index <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      s_axil_awready <= rst_n & ~(aw_take | (aw_full & ~b_take));
      s_axil_wready <= rst_n & ~(w_take | (w_full & ~b_take));
      s_axil_bvalid <= rst_n & (commit | (s_axil_bvalid & ~s_axil_bready));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axil_bresp <= OKAY;
    end else if (commit) begin
      s_axil_bresp <= write_error ? SLVERR : OKAY;
    end
  end

  // WRITE DECODE
  logic        mapped_write;
  logic        ctrl_write;
  logic        status_write;
  logic        enable_write;
  logic        rows_write;
  logic        shift_write;
  logic [3:0]  weight_write;
  logic        start_refused;
  logic        start_write;
  logic        apply_write;
  logic [31:0] rows_merged;
  logic        rows_valid;
  logic        rows_refused;

  assign mapped_write = (write_index[9:4] == 6'd0) && (write_index[3:0] <= 4'd12);
  assign ctrl_write = commit && (write_index == 10'd1);
  assign status_write = commit && (write_index == 10'd2) && write_strobe[0];
  assign enable_write = commit && (write_index == 10'd3) && write_strobe[0];
  assign rows_write = commit && (write_index == 10'd4);
  assign shift_write = commit && (write_index == 10'd5) && write_strobe[0];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      weight_write[w] = commit && (write_index == 10'd6 + 10'(w));
    end
  end

  // A START of 1 while the core is in reset refuses the whole CTRL write
  assign start_refused = ctrl_write && write_strobe[0] && write_data[0] && core_in_reset;
  assign start_write = ctrl_write && write_strobe[0] && write_data[0] && !core_in_reset;
  assign apply_write = ctrl_write && write_strobe[0] && write_data[1] && !start_refused;

  // FRAME_ROWS is checked as the whole word after the byte strobes
  assign rows_merged[7:0] = write_strobe[0] ? write_data[7:0] : shd_frame_rows[7:0];
  assign rows_merged[15:8] = write_strobe[1] ? write_data[15:8] : {6'd0, shd_frame_rows[9:8]};
  assign rows_merged[23:16] = write_strobe[2] ? write_data[23:16] : 8'd0;
  assign rows_merged[31:24] = write_strobe[3] ? write_data[31:24] : 8'd0;
  assign rows_valid = (rows_merged[31:10] == 22'd0) && (rows_merged[2:0] == 3'd0)
                      && (rows_merged[9:4] != 6'd0)
                      && (!rows_merged[9] || rows_merged[8:0] == 9'd0);
  assign rows_refused = rows_write && !rows_valid;

  assign write_error = !mapped_write || start_refused || rows_refused;

  // CONTROL AND SHADOW REGISTERS
  logic [3:1] irq_enable;
  logic       done;
  logic       framing_error;
  logic       config_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_level <= 1'b0;
      apply_pending <= 1'b0;
      continuous <= 1'b0;
      shd_bypass <= 1'b0;
    end else begin
      start_level <= (start_level | start_write) & ~start_ack & ~core_in_reset;
      apply_pending <= (apply_pending & ~apply_ack) | start_write | apply_write;
      if (ctrl_write && write_strobe[0] && !start_refused) begin
        continuous <= write_data[2];
        shd_bypass <= write_data[3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 3'd0;
      shd_frame_rows <= 10'd512;
      shd_sad_shift <= 4'd8;
    end else begin
      if (enable_write) begin
        irq_enable <= write_data[3:1];
      end
      if (rows_write && rows_valid) begin
        shd_frame_rows <= rows_merged[9:0];
      end
      if (shift_write) begin
        shd_sad_shift <= write_data[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      for (int b = 0; b < 4; b++) begin
        if (!rst_n) begin
          shd_weights[32 * w + 8 * b +: 8] <= 8'h80;
        end else if (weight_write[w] && write_strobe[b]) begin
          shd_weights[32 * w + 8 * b +: 8] <= write_data[8 * b +: 8];
        end
      end
    end
  end

  // STATUS
  // An event in the cycle of a write-one-to-clear keeps its bit set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      framing_error <= 1'b0;
      config_error <= 1'b0;
      irq <= 1'b0;
    end else begin
      done <= (done & ~(status_write & write_data[1])) | done_pulse;
      framing_error <= (framing_error & ~(status_write & write_data[2])) | framing_pulse;
      config_error <= (config_error & ~(status_write & write_data[3])) | rows_refused;
      irq <= |({config_error, framing_error, done} & irq_enable);
    end
  end

  // READ CHANNEL
  logic        ar_take;
  logic [9:0]  read_index;
  logic [31:0] read_value;
  logic        mapped_read;

  assign ar_take = s_axil_arvalid & s_axil_arready;
  assign read_index = s_axil_araddr[11:2];
  assign mapped_read = (read_index[9:4] == 6'd0) && (read_index[3:0] <= 4'd12);

  always_comb begin
    read_value = 32'd0;
    if (read_index[9:4] == 6'd0) begin
      case (read_index[3:0])
        4'd0:    read_value = 32'h4241_5901;
        4'd1:    read_value = {28'd0, shd_bypass, continuous, 1'b0, start_level};
        4'd2:    read_value = {26'd0, apply_pending, core_in_reset, config_error, framing_error, done, busy};
        4'd3:    read_value = {28'd0, irq_enable, 1'b0};
        4'd4:    read_value = {22'd0, shd_frame_rows};
        4'd5:    read_value = {28'd0, shd_sad_shift};
        4'd6:    read_value = shd_weights[31:0];
        4'd7:    read_value = shd_weights[63:32];
        4'd8:    read_value = shd_weights[95:64];
        4'd9:    read_value = shd_weights[127:96];
        4'd10:   read_value = discarded_beats;
        4'd11:   read_value = frame_count;
        4'd12:   read_value = frame_cycles;
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_arready <= rst_n & ~(ar_take | (s_axil_rvalid & ~s_axil_rready));
      s_axil_rvalid <= rst_n & (ar_take | (s_axil_rvalid & ~s_axil_rready));
    end
  end

  // The read value is taken at the address handshake, ahead of any write
  // that takes effect at the same edge.
  always_ff @(posedge clk) begin
    if (ar_take) begin
      s_axil_rdata <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axil_rresp <= OKAY;
    end else if (ar_take) begin
      s_axil_rresp <= mapped_read ? OKAY : SLVERR;
    end
  end

endmodule
