module lsd_trace_tb;
  timeunit 1ns;
  timeprecision 1ps;

  lsd_tb bench ();

  initial begin
    string dump_path;
    if ($value$plusargs("dump=%s", dump_path)) begin
      $dumpfile(dump_path);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
