`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS, CYCLES, LENGTH and ON_NOC, written for each run from the scan stitch's report
  `include "scan_chains.svh"

  logic clk_core = 1'b0;
  logic clk_noc = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // the netlist has no delays, so the clocks need not keep the shift mode's 10 ns; clk_noc runs at 14 ns, so that
  // a flop on the other clock breaks its chain
  always #5 clk_core = ~clk_core;
  always #7 clk_noc = ~clk_noc;

`ifdef LEVEL_TOP
  lsd_top dut (
    .clk_core(clk_core),
    .clk_noc(clk_noc),
    .rst_core_n(1'b1),
    .rst_noc_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pix_tdata('0),
    .pix_tuser('0),
    .pix_tlast(1'b0),
    .pix_tvalid(1'b0),
    .pix_tready(),
    .seg_tdata(),
    .seg_tlast(),
    .seg_tvalid(),
    .seg_tready(1'b0),
    .vc_irq(),
    .vc_status()
  );
`else
  lsd_stripe dut (
    .clk_core(clk_core),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .stripe_id('0),
    .cfg_valid(1'b0),
    .cfg_addr('0),
    .cfg_data('0),
    .pix_valid(1'b0),
    .pix_sof(1'b0),
    .pix_eol(1'b0),
    .pix_data('0),
    .pix_ready(),
    .frag_valid(),
    .frag_last(),
    .frag_data(),
    .frag_ready(1'b0),
    .stat_busy(),
    .stat_frame_done(),
    .stat_overflow()
  );
`endif

  // pattern and expected stream
  bit sent [CHAINS][CYCLES];
  bit taken [CHAINS][CYCLES];
  int unsigned state [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_error [CHAINS];
  int core_cycle = 0;
  int noc_cycle = 0;
  int unsigned seed = 1;

  // xorshift32 from a seed of its own for each chain, so that a swap of two chains shows
  function automatic bit next_bit(int chain);
    int unsigned value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // SDFH has QN only, so the output after edge t is the input of edge t - LENGTH + 1, inverted for an odd length
  task automatic observe(int chain, int cycle);
    int source = cycle - LENGTH[chain] + 1;
    taken[chain][cycle] = scan_out[chain];
    if (source < 0) return;
    compared[chain]++;
    if (scan_out[chain] != (sent[chain][source] ^ LENGTH[chain][0])) begin
      mismatches[chain]++;
      if (first_error[chain] < 0) first_error[chain] = cycle;
    end
  endtask

  task automatic drive(int chain, int cycle);
    sent[chain][cycle] = next_bit(chain);
    scan_in[chain] = sent[chain][cycle];
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = (seed * 32'h9e3779b9) ^ (32'(chain + 1) * 32'h85ebca6b);
      if (state[chain] == 0) state[chain] = 1;
      first_error[chain] = -1;
      drive(chain, 0);
    end
  end

  always @(negedge clk_core) begin
    if (core_cycle < CYCLES) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_NOC[chain]) continue;
        observe(chain, core_cycle);
        if (core_cycle + 1 < CYCLES) drive(chain, core_cycle + 1);
      end
      core_cycle++;
    end
  end

  always @(negedge clk_noc) begin
    if (noc_cycle < CYCLES) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!ON_NOC[chain]) continue;
        observe(chain, noc_cycle);
        if (noc_cycle + 1 < CYCLES) drive(chain, noc_cycle + 1);
      end
      noc_cycle++;
    end
  end

  // the shift that the output of a failing chain follows, if one matches 99% of its bits
  function automatic string best_length(int chain);
    int best = 0;
    int best_agreed = 0;
    int best_total = 1;
    bit best_inverted = 0;
    for (int length = 1; length <= CYCLES / 2; length++) begin
      int agreeing = 0;
      int total = CYCLES - length + 1;
      for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
        agreeing += int'(taken[chain][cycle] == sent[chain][cycle - length + 1]);
      end
      if (agreeing * best_total > best_agreed * total) begin
        best = length;
        best_agreed = agreeing;
        best_total = total;
        best_inverted = 0;
      end
      if ((total - agreeing) * best_total > best_agreed * total) begin
        best = length;
        best_agreed = total - agreeing;
        best_total = total;
        best_inverted = 1;
      end
    end
    if (best_agreed * 100 < best_total * 99) return "none";
    if (best_inverted) return $sformatf("%0d inverted", best);
    return $sformatf("%0d true", best);
  endfunction

  // one line a chain, then the verdict
  initial begin
    automatic int failed = 0;
    wait (core_cycle == CYCLES && noc_cycle == CYCLES);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit good = mismatches[chain] == 0 && compared[chain] == CYCLES - LENGTH[chain] + 1;
      $display("SHIFT chain %0d length %0d compared %0d mismatches %0d first_error %0d follows %s",
               chain, LENGTH[chain], compared[chain], mismatches[chain], first_error[chain],
               good ? "expected" : best_length(chain));
      if (!good) failed++;
    end
    $display("SHIFT %s: %0d of %0d chains failed after %0d cycles", failed ? "FAIL" : "PASS", failed, CHAINS, CYCLES);
    $finish;
  end

endmodule
