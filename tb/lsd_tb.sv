module lsd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import lsd_pkg::*;

  localparam int MAX_BEATS = 1 << 17;
  localparam int MAX_RECORDS = 1 << 14;
  localparam int FIFO_DEPTH = 16;
  localparam int MAX_CONTINUATION = FIFO_DEPTH + 1;
  localparam int MAX_RESETS = 4;
  localparam logic [127:0] ABORT_RECORD = (128'd1 << 78) | (128'd1 << 79);

  localparam int CHECK_NORMAL = 0;
  localparam int CHECK_CONTINUE = 1;

  localparam int READY_PATTERN = 0;
  localparam int READY_STOP = 1;
  localparam int READY_GO = 2;
  localparam int READY_FRAME_END = 3;

  // ports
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
  logic seg_tready = 1'b1;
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
    .seg_tready(seg_tready),
    .vc_irq(vc_irq),
    .vc_status(vc_status)
  );

  // run settings
  string test_name = "case";
  string case_name = "";
  string backpressure = "none";
  int gaps = 0;
  int seed = 1;
  int phase_ps = 0;
  int resets = 3;
  int first_record = 0;
  real core_period = 0.714;
  real noc_period = 1.0;
  int watchdog_cycles = 50000;
  int ready_watchdog_cycles = 20000;
  longint max_cycles = 4000000;
  int ready_percent = 60;

  // case data
  logic [163:0] stim [MAX_BEATS];
  logic [131:0] expected [MAX_RECORDS];
  logic [35:0] status_line [1];
  int beat_count = 0;
  int record_count = 0;

  // shared state
  logic failed = 1'b0;
  logic finished = 1'b0;
  realtime last_progress = 0.0;
  realtime last_core_edge = 0.0;
  realtime last_noc_edge = 0.0;
  logic [63:0] random_core = 64'h0;
  logic [63:0] random_noc = 64'h0;
  logic [63:0] random_control = 64'h0;

  function automatic logic [63:0] xorshift(input logic [63:0] state);
    logic [63:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic string record_text(input logic [127:0] data, input logic last);
    return {$sformatf("x0=%0d y0=%0d x1=%0d y1=%0d count=%0d bin=%0d tag=%0d ", data[11:0], data[23:12], data[35:24],
                      data[47:36], data[61:48], data[65:62], data[73:66]),
            $sformatf("stripe=%0d merged=%0d eof=%0d aborted=%0d short=%0d tlast=%0d data=%032h", data[76:74], data[77],
                      data[78], data[79], data[80], last, data)};
  endfunction

  function automatic string beat_text(input logic [163:0] beat);
    return $sformatf("tuser=%b tlast=%b tdata=%040h", beat[161:160], beat[162], beat[159:0]);
  endfunction

  task automatic fail(input string message);
    if (!failed && !finished) begin
      failed = 1'b1;
      $display("[%0.3f ns] lsd_tb: %s", $realtime, message);
      $display("BENCH FAIL");
      $fatal(1, "lsd_tb failed");
    end
  endtask

  task automatic note(input string message);
    if (!failed)
      $display("[%0.3f ns] lsd_tb: %s", $realtime, message);
  endtask

  // stimulus driver state
  int sp = 0;
  int pass_number = 0;
  longint core_cycle = 0;
  logic [11:0] core_pins = '1;
  logic core_restart = 1'b1;
  logic soft_restart = 1'b0;
  logic window_active = 1'b0;
  logic sof_gate = 1'b0;
  int flush_quiet = 0;
  logic resend_pending = 1'b0;
  logic resend_sof_flag = 1'b0;
  logic core_up = 1'b0;
  int gap_left = 0;
  int ready_low_run = 0;
  int ready_stall = 0;
  logic ready_watch_off = 1'b0;
  logic watch_flush = 1'b0;
  logic flush_seen = 1'b0;
  longint accepted_beats = 0;
  longint pixel_beats = 0;
  longint first_pixel_cycle = -1;
  longint last_pixel_cycle = 0;
  longint stall_cycles = 0;
  longint stalls_at_last = 0;

  // record checker state
  int ep = 0;
  int check_mode = CHECK_NORMAL;
  logic [3:0] noc_pins = '1;
  logic noc_up = 1'b0;
  logic east_open = 1'b0;
  logic prev_pending = 1'b0;
  logic [127:0] prev_data = '0;
  logic prev_last = 1'b0;
  logic core_reset_notice = 1'b0;
  logic noc_reset_notice = 1'b0;
  logic soft_restart_notice = 1'b0;
  logic seek_pending = 1'b0;
  int seek_from = 0;
  int continuation = 0;
  logic aborted_seen = 1'b0;
  logic held_check = 1'b0;
  logic [128:0] held_record = '0;
  longint records_taken = 0;
  int lost_total = 0;
  int lost_uncounted_max = 0;
  int count_passes = 0;
  int ready_mode = READY_PATTERN;
  int burst_left = 0;
  logic burst_on = 1'b1;
  int slow_phase = 0;

  // clocks, case files, scenario
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("backpressure=%s", backpressure));
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("first_record=%d", first_record));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("ready_watchdog=%d", ready_watchdog_cycles));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    if (case_name == "")
      case_name = (test_name == "workload") ? "workload" : "reset_base";
    if (test_name == "workload")
      gaps = 0;
    if (resets > MAX_RESETS)
      resets = MAX_RESETS;
    random_core = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    random_noc = 64'hC2B2_AE3D_27D4_EB4F ^ (64'(seed) << 17);
    random_control = 64'h1656_67B1_9E37_79F9 ^ (64'(seed) << 5);
    $display("lsd_tb: test=%s case=%s gaps=%0d backpressure=%s seed=%0d phase_ps=%0d clk_core=%0.3f ns clk_noc=%0.3f ns",
             test_name, case_name, gaps, backpressure, seed, phase_ps, core_period, noc_period);

    load_case();

    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(phase_ps * 0.001);
        forever begin
          #(noc_period / 2.0);
          clk_noc = ~clk_noc;
        end
      end
    join_none

    initial_reset();

    if (test_name == "workload" || test_name == "case")
      run_plain();
    else if (test_name == "reset_core")
      run_reset_core();
    else if (test_name == "reset_noc")
      run_reset_noc();
    else if (test_name == "reset_first_record")
      run_reset_first_record();
    else
      fail($sformatf("unknown test '%s'", test_name));
  end

  task automatic load_case();
    string folder;
    int handle;
    folder = {"tests/cases/", case_name, "/"};
    foreach (stim[i])
      stim[i] = '0;
    foreach (expected[i])
      expected[i] = '0;
    status_line[0] = '0;

    handle = $fopen({folder, "stim.hex"}, "r");
    if (handle == 0)
      fail({"cannot open ", folder, "stim.hex"});
    else
      $fclose(handle);
    handle = $fopen({folder, "expect.hex"}, "r");
    if (handle == 0)
      fail({"cannot open ", folder, "expect.hex"});
    else
      $fclose(handle);
    handle = $fopen({folder, "status.hex"}, "r");
    if (handle == 0)
      fail({"cannot open ", folder, "status.hex"});
    else
      $fclose(handle);
    if (failed)
      return;

    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "expect.hex"}, expected);
    $readmemh({folder, "status.hex"}, status_line);

    beat_count = -1;
    for (int i = 0; i < MAX_BEATS; i++)
      if (stim[i][163] === 1'b1) begin
        beat_count = i;
        break;
      end
    record_count = -1;
    for (int i = 0; i < MAX_RECORDS; i++)
      if (expected[i][131] === 1'b1) begin
        record_count = i;
        break;
      end
    if (beat_count < 0)
      fail({folder, "stim.hex has no sentinel line"});
    else if (record_count < 0)
      fail({folder, "expect.hex has no sentinel line"});
    else if (record_count == 0)
      fail({folder, "expect.hex holds no record"});
    else if ($isunknown(status_line[0]))
      fail({folder, "status.hex is unreadable"});
    for (int i = 0; i < beat_count && !failed; i++)
      if ($isunknown(stim[i]))
        fail($sformatf("%sstim.hex line %0d is unreadable", folder, i + 1));
    for (int i = 0; i < record_count && !failed; i++)
      if ($isunknown(expected[i]) || expected[i][131:129] != 3'b000)
        fail($sformatf("%sexpect.hex line %0d is unreadable", folder, i + 1));
    if (!failed)
      $display("lsd_tb: case %s: %0d beats, %0d records, status %09h", case_name, beat_count, record_count,
               status_line[0]);
  endtask

  // both resets at start
  task automatic initial_reset();
    rst_core_n = 1'b0;
    rst_noc_n = 1'b0;
    fork
      begin
        repeat (12) @(posedge clk_core);
        #(core_period * 0.4);
        rst_core_n = 1'b1;
      end
      begin
        repeat (10) @(posedge clk_noc);
        #(noc_period * 0.6);
        rst_noc_n = 1'b1;
      end
    join
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_noc(input int cycles);
    repeat (cycles) @(posedge clk_noc);
  endtask

  function automatic logic pass_complete();
    return !window_active && sp == beat_count && check_mode == CHECK_NORMAL && !seek_pending &&
           ep == record_count && !core_restart && !soft_restart;
  endfunction

  task automatic wait_pass_complete();
    while (!pass_complete())
      @(posedge clk_core);
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 8) begin
      @(posedge clk_core);
      if (vc_status[1:0] === 2'b00)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic wait_records(input int count);
    while (!(check_mode == CHECK_NORMAL && !seek_pending && !window_active && !core_restart && ep >= count))
      @(posedge clk_core);
    if (sp >= beat_count)
      fail($sformatf("the stimulus ended before record %0d, where a reset was to come in mid-traffic", count));
  endtask

  function automatic int random_offset_ps(input int low, input int high);
    random_control = xorshift(random_control);
    return low + int'(random_control[31:0] % (high - low + 1));
  endfunction

  // back-pressure until the stall reaches the west port
  task automatic fill_output();
    longint start;
    ready_watch_off = 1'b1;
    ready_mode = READY_STOP;
    start = core_cycle;
    while (!(ready_low_run >= 200 && core_cycle - start >= 2000)) begin
      @(posedge clk_core);
      if (core_cycle - start > 100000) begin
        fail("seg_tready held at 0 for 100000 cycles did not stall the pixel stream: the output FIFO could not be filled");
        return;
      end
      if (sp == beat_count) begin
        fail("the stimulus ran out before back-pressure stalled the pixel stream");
        return;
      end
    end
    note($sformatf("output filled under back-pressure: pix_tready low for %0d cycles, %0d records taken",
                   ready_low_run, ep));
  endtask

  task automatic soft_resend();
    soft_restart_notice = 1'b1;
    while (soft_restart_notice)
      @(posedge clk_noc);
    soft_restart = 1'b1;
    while (soft_restart)
      @(posedge clk_core);
  endtask

  task automatic run_plain();
    wait_pass_complete();
    finish_run(1'b0);
  endtask

  task automatic core_reset(input int index, input int trigger_percent, input logic fill, input int cycles);
    int trigger;
    trigger = (record_count * trigger_percent) / 100;
    if (trigger < 1)
      trigger = 1;
    wait_records(trigger);
    if (fill)
      fill_output();
    if (failed)
      return;
    pulse_core_reset(index, cycles, fill ? ", output full" : "");
    if (fill) begin
      wait_noc(24);
      ready_mode = READY_GO;
      wait_noc(200);
    end else begin
      ready_mode = READY_GO;
      wait_noc(16);
    end
    ready_mode = READY_PATTERN;
    ready_watch_off = 1'b0;
  endtask

  task automatic pulse_core_reset(input int index, input int cycles, input string detail);
    int assert_ps;
    int release_ps;
    assert_ps = random_offset_ps(40, int'(core_period * 1000.0) - 40);
    release_ps = random_offset_ps(40, int'(core_period * 1000.0) - 40);
    @(posedge clk_core);
    #(assert_ps * 0.001);
    rst_core_n = 1'b0;
    core_restart = 1'b1;
    core_reset_notice = 1'b1;
    note({$sformatf("core reset %0d: asserted %0d ps after a clk_core edge and %0.0f ps after a clk_noc edge, ", index,
                    assert_ps, ($realtime - last_noc_edge) * 1000.0),
          $sformatf("for %0d cycles, %0d records taken, beat %0d, east frame ", cycles, ep, sp),
          east_open ? "open" : "closed", detail});
    wait_core(cycles);
    #(release_ps * 0.001);
    rst_core_n = 1'b1;
  endtask

  task automatic run_reset_core();
    int percent [MAX_RESETS] = '{5, 40, 70, 50};
    logic fill [MAX_RESETS] = '{1'b1, 1'b0, 1'b0, 1'b0};
    int cycles [MAX_RESETS] = '{9, 4, 6, 5};
    if (first_record) begin
      first_record_reset(resets);
      if (failed)
        return;
      ready_mode = READY_PATTERN;
    end
    for (int r = 0; r < resets && !failed; r++)
      core_reset(r, percent[r], fill[r], cycles[r]);
    if (failed)
      return;
    wait_pass_complete();
    finish_run(1'b0);
  endtask

  // core reset while the first record of the next frame waits on the east port: the aborted end-of-frame record must
  // follow the held record, and then the next frame
  task automatic first_record_reset(input int index);
    ready_mode = READY_FRAME_END;
    while (ready_mode != READY_STOP)
      @(posedge clk_noc);
    note($sformatf("frame ended on the east port with record %0d, seg_tready held at 0", ep - 1));
    while (seg_tvalid !== 1'b1)
      @(posedge clk_noc);
    fill_output();
    if (failed)
      return;

    // setup check
    held_record = {seg_tlast, seg_tdata};
    if (east_open || seg_tvalid !== 1'b1 || ep >= record_count || expected[ep][128] !== 1'b0) begin
      fail($sformatf("no first record of a frame waits on the east port: east frame %s, seg_tvalid=%b, record %0d",
                     east_open ? "open" : "closed", seg_tvalid, ep));
      return;
    end
    if (held_record !== expected[ep][128:0]) begin
      fail($sformatf("record %0d of case %s waiting on the east port differs:\n  expected %s\n  got      %s", ep,
                     case_name, record_text(expected[ep][127:0], expected[ep][128]),
                     record_text(held_record[127:0], held_record[128])));
      return;
    end

    held_check = 1'b1;
    pulse_core_reset(index, 6, $sformatf(", output full, record %0d waiting", ep));

    // the flush cannot end while the record waits, so the port stays stopped well past the reset
    wait_core(400);
    ready_mode = READY_GO;
    ready_watch_off = 1'b0;
  endtask

  task automatic run_reset_first_record();
    first_record_reset(0);
    if (failed)
      return;
    wait_pass_complete();
    finish_run(1'b0);
  endtask

  task automatic noc_reset(input int index, input int trigger_percent, input logic fill, input int cycles);
    int assert_ps;
    int release_ps;
    int trigger;
    trigger = (record_count * trigger_percent) / 100;
    if (trigger < 1)
      trigger = 1;
    wait_records(trigger);
    if (fill)
      fill_output();
    if (failed)
      return;
    assert_ps = random_offset_ps(60, int'(noc_period * 1000.0) - 60);
    release_ps = random_offset_ps(60, int'(noc_period * 1000.0) - 60);
    @(posedge clk_noc);
    #(assert_ps * 0.001);
    rst_noc_n = 1'b0;
    noc_reset_notice = 1'b1;
    ready_mode = READY_GO;
    flush_seen = 1'b0;
    watch_flush = 1'b1;
    note({$sformatf("noc reset %0d: asserted %0d ps after a clk_noc edge and %0.0f ps after a clk_core edge, ", index,
                    assert_ps, ($realtime - last_core_edge) * 1000.0),
          $sformatf("for %0d cycles, %0d records taken, beat %0d", cycles, ep, sp), fill ? ", output full" : ""});
    wait_noc(cycles);
    #(release_ps * 0.001);
    rst_noc_n = 1'b1;
    wait_noc(64);
    watch_flush = 1'b0;
    if (!flush_seen)
      fail($sformatf("noc reset %0d: vc_status bit 1 (output flush in progress) never rose", index));
    ready_mode = READY_PATTERN;
    ready_watch_off = 1'b0;
  endtask

  task automatic run_reset_noc();
    int percent [MAX_RESETS] = '{5, 40, 75, 50};
    logic fill [MAX_RESETS] = '{1'b1, 1'b0, 1'b0, 1'b0};
    int cycles [MAX_RESETS] = '{12, 5, 160, 4};
    int pass_of [MAX_RESETS] = '{0, 1, 1, 2};
    int pass;
    pass = 0;
    for (int r = 0; r < resets && !failed; r++) begin
      while (pass < pass_of[r] && !failed) begin
        resend_when_idle();
        pass++;
      end
      noc_reset(r, percent[r], fill[r], cycles[r]);
    end
    if (failed)
      return;
    resend_when_idle();
    wait_pass_complete();
    finish_run(1'b1);
  endtask

  task automatic resend_when_idle();
    wait_pass_complete();
    wait_idle();
    check_drops();
    soft_resend();
  endtask

  // dropped-record counter against the records lost at the east port
  task automatic check_drops();
    int counted;
    int low;
    int high;
    counted = int'(vc_status[27:24]);
    high = lost_total < 15 ? lost_total : 15;
    low = lost_total - lost_uncounted_max;
    if (low < 0)
      low = 0;
    if (low > 15)
      low = 15;
    note($sformatf("records lost at the east port since the counters were cleared: %0d, counted as dropped: %0d",
                   lost_total, counted));
    if (counted < low || counted > high)
      fail($sformatf("dropped-record counter vc_status[27:24] = %0d, expected %0d to %0d for %0d records lost",
                     counted, low, high, lost_total));
  endtask

  task automatic finish_run(input logic after_noc_resets);
    logic [31:0] status_expected;
    logic [1:0] irq_expected;
    logic [31:0] status_got;
    logic [1:0] irq_got;
    int field;
    if (failed)
      return;
    wait_idle();
    ready_mode = READY_GO;
    wait_noc(256);
    if (failed)
      return;

    status_expected = status_line[0][31:0];
    irq_expected = status_line[0][33:32];
    if (after_noc_resets) begin
      for (int f = 16; f < 32; f += 4) begin
        field = int'(status_expected[f+:4]) * count_passes;
        if (f == 24) begin
          check_drops();
          field += int'(vc_status[27:24]);
        end
        status_expected[f+:4] = field > 15 ? 4'd15 : 4'(field);
      end
      if (status_expected[31:16] != status_line[0][31:16])
        irq_expected[1] = 1'b1;
    end
    @(posedge clk_core);
    status_got = vc_status;
    irq_got = vc_irq;
    if (failed)
      return;
    if (status_got !== status_expected || irq_got !== irq_expected)
      fail({$sformatf("status at the end: vc_irq=%b vc_status=%08h (busy=%0d flush=%0d tag=%0d table=%0d merge=%0d ",
                      irq_got, status_got, status_got[0], status_got[1], status_got[15:8], status_got[19:16],
                      status_got[23:20]),
            $sformatf("dropped=%0d malformed=%0d), expected vc_irq=%b vc_status=%08h", status_got[27:24],
                      status_got[31:28], irq_expected, status_expected)});
    if (failed)
      return;

    $display("lsd_tb: %0d beats accepted, %0d records checked in %0d pass(es), %0d clk_core cycles",
             accepted_beats, records_taken, pass_number, core_cycle);
    if (test_name == "workload") begin
      longint window;
      window = last_pixel_cycle - first_pixel_cycle + 1;
      if (first_pixel_cycle < 0 || window <= 0) begin
        fail("no pixel beat was accepted");
        return;
      end
      $display("FIGURE px_per_clock %0.3f", 12.0 * real'(pixel_beats) / real'(window));
      $display("FIGURE stall_pct %0.3f", 100.0 * real'(stalls_at_last) / real'(window));
    end
    $display("FIGURE cycles %0d", core_cycle);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // west port: stimulus, reset windows, throughput
  always @(posedge clk_core) begin : driver
    logic handshake;
    logic in_reset;
    logic release_edge;
    logic hold;
    logic [163:0] beat;

    core_cycle = core_cycle + 1;
    last_core_edge = $realtime;
    in_reset = !(&core_pins[10:2]);
    release_edge = !core_pins[11] && (&core_pins[10:0]);
    core_pins <= {core_pins[10:0], rst_core_n};
    handshake = (pix_tvalid === 1'b1) && (pix_tready === 1'b1);
    hold = 1'b0;

    if (core_cycle > max_cycles)
      fail($sformatf("run exceeded %0d clk_core cycles", max_cycles));
    if ($realtime - last_progress > watchdog_cycles * core_period)
      fail($sformatf("watchdog: no beat taken and no record for %0d clk_core cycles (beat %0d of %0d, record %0d of %0d)",
                     watchdog_cycles, sp, beat_count, ep, record_count));

    // west port in reset; the other outputs hold reset values from the sample after edge 4
    if (!core_pins[3])
      core_up = 1'b1;
    if (in_reset) begin
      if (pix_tready !== 1'b0)
        fail($sformatf("pix_tready is %b after the third clk_core edge that samples rst_core_n low, before edge r + 11",
                       pix_tready));
    end
    if (core_up && ($isunknown(pix_tready) || $isunknown(vc_irq) || $isunknown(vc_status)))
      fail($sformatf("unknown control output: pix_tready=%b vc_irq=%b vc_status=%b", pix_tready, vc_irq, vc_status));
    if (release_edge && (vc_irq !== 2'b00 || (vc_status & ~32'h2) !== 32'h0))
      fail($sformatf("after the core reset vc_irq=%b vc_status=%08h, expected interrupts and status cleared",
                     vc_irq, vc_status));
    if (watch_flush && vc_status[1] === 1'b1)
      flush_seen = 1'b1;

    // pix_tready watchdog and fill detection
    if (pix_tready === 1'b0)
      ready_low_run++;
    else
      ready_low_run = 0;
    if (pix_tvalid === 1'b1 && pix_tready === 1'b0 && !window_active && !ready_watch_off)
      ready_stall++;
    else
      ready_stall = 0;
    if (ready_stall > ready_watchdog_cycles)
      fail($sformatf("pix_tready watchdog: beat %0d (%s) offered for %0d cycles without pix_tready, %0d records taken",
                     sp, beat_text(stim[sp]), ready_watchdog_cycles, ep));

    // throughput window
    if (first_pixel_cycle >= 0 && pix_tvalid === 1'b1 && pix_tready === 1'b0)
      stall_cycles++;

    if (core_restart) begin
      core_restart = 1'b0;
      window_active = 1'b1;
      sof_gate = pass_number > 0;
      resend_pending = 1'b1;
      flush_quiet = 0;
      gap_left = 0;
      sp = 0;
      pass_number++;
      count_passes++;
    end else if (window_active) begin
      if (release_edge) begin
        if (!handshake)
          fail($sformatf("pix_tready is %b at edge r + 11 of the core reset: the beat held across it was not accepted",
                         pix_tready));
        window_active = 1'b0;
        accept_beat();
      end
    end else begin
      if (handshake)
        accept_beat();
      else if (pix_tvalid === 1'b1)
        hold = 1'b1;
      if (soft_restart && !hold) begin
        soft_restart = 1'b0;
        sp = 0;
        gap_left = 0;
        pass_number++;
        count_passes++;
      end
    end

    if (sof_gate && !window_active) begin
      if (vc_status[1] === 1'b0)
        flush_quiet++;
      else
        flush_quiet = 0;
      if (flush_quiet >= 16)
        sof_gate = 1'b0;
    end

    // next beat
    random_core = xorshift(random_core);
    if (window_active) begin
      present(stim[0]);
    end else if (!hold) begin
      beat = stim[sp];
      if (sp >= beat_count)
        idle_lanes();
      else if (gap_left > 0) begin
        gap_left--;
        idle_lanes();
      end else if (sof_gate && beat[161:160] == 2'b01)
        idle_lanes();
      else
        present(beat);
    end
  end

  task automatic present(input logic [163:0] beat);
    pix_tvalid <= 1'b1;
    pix_tdata <= beat[159:0];
    pix_tuser <= beat[161:160];
    pix_tlast <= beat[162];
  endtask

  // lanes carry noise while pix_tvalid is low
  task automatic idle_lanes();
    pix_tvalid <= 1'b0;
    pix_tdata <= {random_core[31:0], random_core, random_core};
    pix_tuser <= random_core[41:40];
    pix_tlast <= random_core[50];
  endtask

  task automatic accept_beat();
    logic [163:0] beat;
    beat = stim[sp];
    if (sp >= beat_count) begin
      fail($sformatf("a beat was accepted although none was offered (index %0d)", sp));
      return;
    end
    if (beat[161] == 1'b0) begin
      if (first_pixel_cycle < 0)
        first_pixel_cycle = core_cycle;
      last_pixel_cycle = core_cycle;
      pixel_beats++;
      stalls_at_last = stall_cycles;
    end
    if (beat[161:160] == 2'b10)
      for (int i = 0; i < 4; i++)
        if (beat[40*i+32 +: 8] == CFG_IRQ && beat[40*i+16]) begin
          count_passes = 1;
          lost_total = 0;
          lost_uncounted_max = 0;
        end
    if (beat[161:160] == 2'b01 && resend_pending) begin
      resend_pending = 1'b0;
      resend_sof_flag = 1'b1;
    end
    sp++;
    accepted_beats++;
    last_progress = $realtime;
    if (gaps > 0) begin
      random_core = xorshift(random_core);
      gap_left = int'(random_core[31:0] % (gaps + 1));
    end
  endtask

  // east port: back-pressure
  always @(posedge clk_noc) begin : ready_driver
    random_noc = xorshift(random_noc);
    case (ready_mode)
      READY_STOP:
        seg_tready <= 1'b0;
      READY_GO:
        seg_tready <= 1'b1;
      // stopped from the cycle after the last record of a frame is taken, so the next record cannot slip through
      READY_FRAME_END:
        if (seg_tvalid === 1'b1 && seg_tready === 1'b1 && seg_tlast === 1'b1) begin
          seg_tready <= 1'b0;
          ready_mode = READY_STOP;
        end else
          seg_tready <= 1'b1;
      default:
        if (backpressure == "random")
          seg_tready <= int'(random_noc[15:0]) % 100 < ready_percent;
        else if (backpressure == "burst") begin
          if (burst_left == 0) begin
            burst_on = !burst_on;
            burst_left = burst_on ? 8 + int'(random_noc[23:16]) % 64 : 1 + int'(random_noc[31:20]) % 300;
          end
          burst_left--;
          seg_tready <= burst_on;
        end else if (backpressure == "slow") begin
          slow_phase = (slow_phase + 1) % 4;
          seg_tready <= slow_phase == 0;
        end else
          seg_tready <= 1'b1;
    endcase
  end

  // east port: protocol and records
  always @(posedge clk_noc) begin : east_monitor
    logic in_reset;
    logic exempt;
    logic taken;
    logic [128:0] got;

    last_noc_edge = $realtime;
    in_reset = !(&noc_pins[3:2]);
    exempt = !rst_noc_n || !(&noc_pins[3:0]);
    noc_pins <= {noc_pins[2:0], rst_noc_n};
    got = {seg_tlast, seg_tdata};

    if (in_reset) begin
      noc_up = 1'b1;
      east_open = 1'b0;
      if (seg_tvalid !== 1'b0)
        fail($sformatf("seg_tvalid is %b after the third clk_noc edge that samples rst_noc_n low, before edge r + 4",
                       seg_tvalid));
      if (noc_reset_notice) begin
        noc_reset_notice = 1'b0;
        if (!seek_pending) begin
          seek_pending = 1'b1;
          seek_from = ep;
        end
      end
    end else if (noc_up) begin
      if ($isunknown(seg_tvalid) || (seg_tvalid === 1'b1 && ($isunknown(seg_tdata) || $isunknown(seg_tlast))))
        fail($sformatf("unknown east output: seg_tvalid=%b seg_tlast=%b seg_tdata=%032h", seg_tvalid, seg_tlast, seg_tdata));
    end

    // AXI4-Stream: a presented beat holds until taken
    if (noc_up && prev_pending && !exempt) begin
      if (seg_tvalid !== 1'b1)
        fail($sformatf("seg_tvalid withdrawn before the beat was taken: %s", record_text(prev_data, prev_last)));
      else if (seg_tdata !== prev_data || seg_tlast !== prev_last)
        fail($sformatf("seg_tdata/seg_tlast changed before the beat was taken: was %s, now %s",
                       record_text(prev_data, prev_last), record_text(seg_tdata, seg_tlast)));
    end
    prev_pending = noc_up && seg_tvalid === 1'b1 && seg_tready === 1'b0;
    prev_data = seg_tdata;
    prev_last = seg_tlast;

    if (core_reset_notice) begin
      core_reset_notice = 1'b0;
      check_mode = CHECK_CONTINUE;
      continuation = 0;
      aborted_seen = 1'b0;
    end
    if (resend_sof_flag) begin
      resend_sof_flag = 1'b0;
      if (check_mode == CHECK_CONTINUE) begin
        if (held_check && continuation == 0)
          fail("the record waiting on the east port at the core reset was not sent before the flush ended");
        else if (held_check && !aborted_seen)
          fail({"the record waiting on the east port at the core reset left without seg_tlast, ",
                "but no aborted end-of-frame record followed it before the flush ended"});
        else if (east_open && !aborted_seen)
          fail({"a frame was open on the east port at the core reset, ",
                "but no aborted end-of-frame record came before the flush ended"});
        check_mode = CHECK_NORMAL;
        held_check = 1'b0;
        ep = 0;
      end
    end
    if (soft_restart_notice) begin
      soft_restart_notice = 1'b0;
      ep = 0;
    end

    taken = noc_up && !in_reset && seg_tvalid === 1'b1 && seg_tready === 1'b1;
    if (taken) begin
      records_taken++;
      last_progress = $realtime;
      if (check_mode == CHECK_CONTINUE)
        check_continuation(got);
      else
        check_record(got);
      east_open = !seg_tlast;
    end
  end

  function automatic string where_expected(input logic [128:0] got);
    for (int j = 0; j < record_count; j++)
      if (expected[j][128:0] === got)
        return $sformatf("the record got is expected record %0d", j);
    return "the record got is no expected record";
  endfunction

  task automatic check_record(input logic [128:0] got);
    int found;
    if (seek_pending) begin
      found = -1;
      for (int j = seek_from; j < record_count; j++)
        if (expected[j][128:0] === got) begin
          found = j;
          break;
        end
      if (found < 0) begin
        fail($sformatf("first record after the noc reset matches no expected record from index %0d on: got %s",
                       seek_from, record_text(got[127:0], got[128])));
        return;
      end
      note($sformatf("first record after the noc reset is record %0d: %0d records lost", found, found - seek_from));
      lost_total += found - seek_from;
      lost_uncounted_max += MAX_CONTINUATION;
      seek_pending = 1'b0;
      ep = found;
    end
    if (ep >= record_count) begin
      fail($sformatf("record after the last expected one (pass %0d): got %s", pass_number,
                     record_text(got[127:0], got[128])));
      return;
    end
    if (got !== expected[ep][128:0]) begin
      fail($sformatf("record %0d of case %s (pass %0d) differs:\n  expected %s\n  got      %s\n  %s", ep, case_name,
                     pass_number, record_text(expected[ep][127:0], expected[ep][128]),
                     record_text(got[127:0], got[128]), where_expected(got)));
      return;
    end
    ep++;
  endtask

  // after a core reset: the rest of the fifo contents, then the aborted end of frame
  task automatic check_continuation(input logic [128:0] got);
    if (held_check)
      check_held(got);
    else if (got === {1'b1, ABORT_RECORD}) begin
      if (aborted_seen)
        fail("a second aborted end-of-frame record after the core reset");
      else if (!east_open)
        fail("an aborted end-of-frame record after the core reset although no frame was open on the east port");
      aborted_seen = 1'b1;
      note($sformatf("aborted end-of-frame record after %0d continued records", continuation));
    end else if (aborted_seen)
      fail($sformatf("record after the aborted end-of-frame record before the resent stream started: got %s",
                     record_text(got[127:0], got[128])));
    else if (continuation >= MAX_CONTINUATION)
      fail($sformatf("more than %0d records left after the core reset: got %s", MAX_CONTINUATION,
                     record_text(got[127:0], got[128])));
    else if (ep < record_count && got === expected[ep][128:0]) begin
      ep++;
      continuation++;
    end else if (ep < record_count)
      fail({$sformatf("stale or wrong record after the core reset: expected record %0d or the aborted end of frame\n", ep),
            $sformatf("  expected %s\n  got      %s\n  %s", record_text(expected[ep][127:0], expected[ep][128]),
                      record_text(got[127:0], got[128]), where_expected(got))});
    else
      fail($sformatf("record after the core reset beyond the last expected one: got %s",
                     record_text(got[127:0], got[128])));
  endtask

  // after a core reset over a waiting first record, that record and one aborted end of frame
  task automatic check_held(input logic [128:0] got);
    if (continuation == 0) begin
      if (got !== held_record)
        fail({"first record after the core reset is not the one that waited on the east port:\n",
              $sformatf("  expected %s\n  got      %s", record_text(held_record[127:0], held_record[128]),
                        record_text(got[127:0], got[128]))});
      else begin
        ep++;
        continuation++;
      end
    end else if (!aborted_seen) begin
      if (got !== {1'b1, ABORT_RECORD})
        fail({"no aborted end-of-frame record after the record that waited on the east port at the core reset:\n",
              $sformatf("  expected %s\n  got      %s\n  %s", record_text(ABORT_RECORD, 1'b1),
                        record_text(got[127:0], got[128]), where_expected(got))});
      else begin
        aborted_seen = 1'b1;
        note("aborted end-of-frame record after the record that waited on the east port");
      end
    end else
      fail($sformatf("record after the aborted end-of-frame record before the resent stream started: got %s",
                     record_text(got[127:0], got[128])));
  endtask

endmodule
