module lsd_idle_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import lsd_pkg::*;

  localparam int MAX_BEATS = 1 << 17;

  logic clk_core = 1'b0;
  logic clk_noc = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_noc_n = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  logic [159:0] pix_tdata = '0;
  logic [1:0] pix_tuser = '0;
  logic pix_tlast = 1'b0;
  logic pix_tvalid = 1'b0;
  logic pix_tready;
  logic [127:0] seg_tdata;
  logic seg_tlast;
  logic seg_tvalid;
  logic [1:0] vc_irq;
  logic [31:0] vc_status;

  lsd_top dut (
    .clk_core(clk_core),
    .clk_noc(clk_noc),
    .rst_core_n(rst_core_n),
    .rst_noc_n(rst_noc_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in({TOP_SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out),
    .pix_tdata(pix_tdata),
    .pix_tuser(pix_tuser),
    .pix_tlast(pix_tlast),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .seg_tdata(seg_tdata),
    .seg_tlast(seg_tlast),
    .seg_tvalid(seg_tvalid),
    .seg_tready(1'b1),
    .vc_irq(vc_irq),
    .vc_status(vc_status)
  );

  string case_name = "workload";
  string dump_path = "";
  int idle_cycles = 5000;
  real core_period = 0.714;
  real noc_period = 1.0;
  logic [163:0] stim [MAX_BEATS];
  int config_beats = 0;
  int records_seen = 0;
  int busy_cycles = 0;

  task automatic fail(input string message);
    $display("[%0.3f ns] lsd_idle_tb: %s", $realtime, message);
    $display("BENCH FAIL");
    $fatal(1, "lsd_idle_tb failed");
  endtask

  // the activity covers the whole run, reset and configuration included
  initial begin : main
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("period_ns=%f", core_period));
    if ($value$plusargs("dump=%s", dump_path)) begin
      $dumpfile(dump_path);
      $dumpvars(0, dut);
    end

    foreach (stim[i])
      stim[i] = '0;
    $readmemh({"tests/cases/", case_name, "/stim.hex"}, stim);
    while (config_beats < MAX_BEATS && stim[config_beats][163:160] == 4'b0010)
      config_beats++;
    if (config_beats == 0)
      fail($sformatf("case %s opens with no configuration beat", case_name));

    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
      forever begin
        #(noc_period / 2.0);
        clk_noc = ~clk_noc;
      end
    join_none

    repeat (12) @(posedge clk_core);
    #(core_period * 0.4);
    rst_core_n = 1'b1;
    rst_noc_n = 1'b1;
    repeat (16) @(posedge clk_core);

    // configuration of the case, then no pixel beat
    for (int i = 0; i < config_beats; i++) begin
      pix_tvalid <= 1'b1;
      pix_tdata <= stim[i][159:0];
      pix_tuser <= stim[i][161:160];
      pix_tlast <= stim[i][162];
      do
        @(posedge clk_core);
      while (pix_tready !== 1'b1);
    end
    pix_tvalid <= 1'b0;
    pix_tdata <= '0;
    pix_tuser <= '0;
    pix_tlast <= 1'b0;

    repeat (idle_cycles) @(posedge clk_core);
    if (records_seen != 0)
      fail($sformatf("%0d records left the east port with no pixel offered", records_seen));
    if (busy_cycles > 64)
      fail($sformatf("busy for %0d idle cycles", busy_cycles));
    $display("lsd_idle_tb: %0d configuration beats, %0d idle clk_core cycles, status %08h", config_beats, idle_cycles,
             vc_status);
    $display("BENCH PASS");
    $finish;
  end

  always @(posedge clk_noc)
    if (rst_noc_n && seg_tvalid === 1'b1)
      records_seen++;

  always @(posedge clk_core)
    if (rst_core_n && !pix_tvalid && vc_status[0] !== 1'b0)
      busy_cycles++;

endmodule
