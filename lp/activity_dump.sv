// Port activity of the bench's design for synthesis, over the first 800 us of a run.
module activity_dump;
  timeunit 1ns;
  timeprecision 1ps;

  string path;

  initial begin
    if ($value$plusargs("activity_vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(1, bayadere_tb.dut);
      #800000;
      $dumpoff;
    end
  end
endmodule
