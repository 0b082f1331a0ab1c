`timescale 1ns/1ps
module reset_check_tb;

  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        rst_n;
  logic        axil_rst_n;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [63:0] cur_tdata = '0;
  logic        cur_tvalid = 1'b0;
  logic        cur_tready;
  logic        cur_tlast = 1'b0;
  logic        cur_tuser = 1'b0;
  logic [63:0] prior_tdata = '0;
  logic        prior_tvalid = 1'b0;
  logic        prior_tready;
  logic        prior_tlast = 1'b0;
  logic        prior_tuser = 1'b0;
  logic [63:0] blend_tdata;
  logic        blend_tvalid;
  logic        blend_tready = 1'b0;  // a sink that is not ready keeps the output registers on their own reset
  logic        blend_tlast;
  logic        blend_tuser;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic        irq;

  bayadere dut (.*);

  // CLOCKS
  // axil_clk toggles on every rising clk edge, so both rise together.
  initial begin
    forever begin
      #6.0;
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #6.0;
      clk = 1'b0;
    end
  end

  // CONTROL OUTPUTS
  function automatic string unknown_port();
    if ($isunknown(cur_tready)) return "cur_tready";
    if ($isunknown(prior_tready)) return "prior_tready";
    if ($isunknown(blend_tvalid)) return "blend_tvalid";
    if ($isunknown(blend_tlast)) return "blend_tlast";
    if ($isunknown(blend_tuser)) return "blend_tuser";
    if ($isunknown(s_axil_awready)) return "s_axil_awready";
    if ($isunknown(s_axil_wready)) return "s_axil_wready";
    if ($isunknown(s_axil_bvalid)) return "s_axil_bvalid";
    if ($isunknown(s_axil_bresp)) return "s_axil_bresp";
    if ($isunknown(s_axil_arready)) return "s_axil_arready";
    if ($isunknown(s_axil_rvalid)) return "s_axil_rvalid";
    if ($isunknown(s_axil_rresp)) return "s_axil_rresp";
    if ($isunknown(irq)) return "irq";
    for (int k = 0; k < 8; k++) if ($isunknown(scan_out[k])) return $sformatf("scan_out[%0d]", k);
    return "";
  endfunction

  // Each reset is held for its minimum of four cycles of its own clock,
  // then every control output is watched for 64 core cycles.
  initial begin
    string port;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    fork
      begin
        repeat (4) @(posedge clk);
        #3.0;
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge axil_clk);
        #3.0;
        axil_rst_n = 1'b1;
      end
    join
    repeat (64) begin
      @(posedge clk);
      port = unknown_port();
      if (port != "") begin
        $error("RESET CHECK FAIL: %s is unknown at %0t", port, $realtime);
        $finish;
      end
    end
    $display("RESET CHECK PASS");
    $finish;
  end

endmodule
