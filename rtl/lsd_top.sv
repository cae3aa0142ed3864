module lsd_top
  import lsd_pkg::*;
(
  // south: clocks, resets, scan
  input  logic clk_core,
  input  logic clk_noc,
  input  logic rst_core_n,
  input  logic rst_noc_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,

  // west: pixels from the frame fetcher
  input  logic [159:0] pix_tdata,
  input  logic [1:0] pix_tuser,
  input  logic pix_tlast,
  input  logic pix_tvalid,
  output logic pix_tready,

  // east: segment records to the NoC router
  output logic [127:0] seg_tdata,
  output logic seg_tlast,
  output logic seg_tvalid,
  input  logic seg_tready,

  // north: vision controller
  output logic [1:0] vc_irq,
  output logic [31:0] vc_status
);

  localparam int LANE_BITS = 8 * PIXELS_PER_CLOCK;
  localparam int STRIPE_CHAINS = STRIPES * STRIPE_SCAN_CHAINS;
  localparam int RECORD_BITS = 81;

  logic rst_core;
  logic rst_noc;
  logic rst_core_early;
  logic rst_noc_early;
  logic [STRIPES-1:0] stripe_rst_n;

  // partition ports, top side
  logic [STRIPES-1:0][LANE_BITS-1:0] lane_data;
  logic [STRIPES-1:0] lane_valid;
  logic [STRIPES-1:0] lane_sof;
  logic [STRIPES-1:0] lane_eol;
  logic [STRIPES-1:0] lane_ready;
  logic [STRIPES-1:0][7:0] stripe_cfg_addr;
  logic [STRIPES-1:0][31:0] stripe_cfg_data;
  logic [STRIPES-1:0] stripe_cfg_valid;
  logic [STRIPES-1:0][127:0] frag_data;
  logic [STRIPES-1:0] frag_valid;
  logic [STRIPES-1:0] frag_last;
  logic [STRIPES-1:0] frag_ready;
  logic [STRIPES-1:0] stat_busy;
  logic [STRIPES-1:0] stat_overflow;
  logic [STRIPES-1:0] stat_frame_done;

  // registered partition outputs; the record ports' registers are in the order unit
  logic [STRIPES-1:0] stripe_busy;
  logic [STRIPES-1:0] stripe_overflow;
  logic [STRIPES-1:0] stripe_frame_done;

  // ingress
  logic [7:0] cfg_addr;
  logic [31:0] cfg_data;
  logic cfg_valid;
  logic token_valid;
  logic [9:0] token_owned;
  logic [2:0] token_tolerance;
  logic [7:0] token_tau;
  logic [COUNT_BITS-1:0] token_nmin;
  logic [9:0] token_lmin;
  logic [TAG_BITS-1:0] token_tag;
  logic token_take;
  logic [1:0] irq_enable;
  logic [1:0] irq_clear;
  logic count_clear;
  logic frame_start;
  logic [1:0] input_errors;

  // order and merge
  logic frame_begin;
  logic frame_wake;
  logic [9:0] owned;
  logic [2:0] tolerance;
  logic [7:0] tau;
  logic [COUNT_BITS-1:0] nmin;
  logic [9:0] lmin;
  logic [TAG_BITS-1:0] tag;
  logic rec_valid;
  logic [127:0] rec_data;
  logic rec_last;
  logic [2:0] rec_stripe;
  logic rec_ready;
  logic res_valid;
  logic res_pass;
  logic res_marker;
  logic res_short;
  logic [RECORD_BITS-1:0] res_record;
  logic res_ready;
  logic store_overflow;
  logic table_overflow;
  logic frame_finish;
  logic [TAG_BITS-1:0] finish_tag;

  // egress
  logic write_valid;
  logic [RECORD_BITS:0] write_data;
  logic write_ready;
  logic write_wake;
  logic write_dropped;
  logic flush_active;

  // resets
  lsd_reset_sync u_rst_core (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .rst_out(rst_core),
    .rst_early(rst_core_early)
  );

  lsd_reset_sync u_rst_noc (
    .clk(clk_noc),
    .rst_in_n(rst_noc_n),
    .rst_out(rst_noc),
    .rst_early(rst_noc_early)
  );

  always_ff @(posedge clk_core) begin
    stripe_rst_n <= {STRIPES{!rst_core}};
  end

  // partition ports: every one meets a register on this side
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      stripe_cfg_valid <= '0;
      stripe_busy <= '0;
      stripe_overflow <= '0;
      stripe_frame_done <= '0;
    end else begin
      stripe_cfg_valid <= {STRIPES{cfg_valid}};
      stripe_busy <= stat_busy;
      stripe_overflow <= stat_overflow;
      stripe_frame_done <= stat_frame_done;
    end
  end

  always_ff @(posedge clk_core) begin
    stripe_cfg_addr <= {STRIPES{cfg_addr}};
    stripe_cfg_data <= {STRIPES{cfg_data}};
  end

  // a partition's frame end falls inside a frame of the top; rst_core_n is low from the first edge on, while the
  // synchronizer may still hold its random start
  always_ff @(posedge clk_core) begin
    if (rst_core_n && !rst_core) begin
      assert ((stripe_frame_done & ~stripe_busy) == '0 || vc_status[0]);
    end
  end

  // units
  pix_ingress u_ingress (
    .clk(clk_core),
    .rst(rst_core),
    .rst_early(rst_core_early),
    .scan_en(scan_en),
    .pix_tdata(pix_tdata),
    .pix_tuser(pix_tuser),
    .pix_tlast(pix_tlast),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .lane_data(lane_data),
    .lane_valid(lane_valid),
    .lane_sof(lane_sof),
    .lane_eol(lane_eol),
    .lane_ready(lane_ready),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_valid(cfg_valid),
    .token_valid(token_valid),
    .token_owned(token_owned),
    .token_tolerance(token_tolerance),
    .token_tau(token_tau),
    .token_nmin(token_nmin),
    .token_lmin(token_lmin),
    .token_tag(token_tag),
    .token_take(token_take),
    .irq_enable(irq_enable),
    .irq_clear(irq_clear),
    .count_clear(count_clear),
    .frame_start(frame_start),
    .input_errors(input_errors)
  );

  seg_order #(
    .RECORD_BITS(RECORD_BITS)
  ) u_order (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .frag_data(frag_data),
    .frag_valid(frag_valid),
    .frag_last(frag_last),
    .frag_ready(frag_ready),
    .token_valid(token_valid),
    .token_owned(token_owned),
    .token_tolerance(token_tolerance),
    .token_tau(token_tau),
    .token_nmin(token_nmin),
    .token_lmin(token_lmin),
    .token_tag(token_tag),
    .token_take(token_take),
    .frame_wake(frame_wake),
    .frame_begin(frame_begin),
    .owned(owned),
    .tolerance(tolerance),
    .tau(tau),
    .nmin(nmin),
    .lmin(lmin),
    .tag(tag),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .rec_stripe(rec_stripe),
    .rec_ready(rec_ready),
    .res_valid(res_valid),
    .res_pass(res_pass),
    .res_marker(res_marker),
    .res_short(res_short),
    .res_record(res_record),
    .res_ready(res_ready),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_ready(write_ready),
    .write_wake(write_wake),
    .frame_finish(frame_finish),
    .finish_tag(finish_tag)
  );

  frag_merge #(
    .RECORD_BITS(RECORD_BITS)
  ) u_merge (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .frame_wake(frame_wake),
    .frame_begin(frame_begin),
    .owned(owned),
    .tolerance(tolerance),
    .tau(tau),
    .nmin(nmin),
    .lmin(lmin),
    .tag(tag),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .rec_stripe(rec_stripe),
    .rec_ready(rec_ready),
    .res_valid(res_valid),
    .res_pass(res_pass),
    .res_marker(res_marker),
    .res_short(res_short),
    .res_record(res_record),
    .res_ready(res_ready),
    .store_overflow(store_overflow),
    .table_overflow(table_overflow)
  );

  seg_egress #(
    .RECORD_BITS(RECORD_BITS)
  ) u_egress (
    .clk_core(clk_core),
    .rst_core(rst_core),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_wake(write_wake),
    .write_ready(write_ready),
    .write_dropped(write_dropped),
    .flush_active(flush_active),
    .clk_noc(clk_noc),
    .rst_noc(rst_noc),
    .rst_noc_early(rst_noc_early),
    .seg_tdata(seg_tdata),
    .seg_tlast(seg_tlast),
    .seg_tvalid(seg_tvalid),
    .seg_tready(seg_tready)
  );

  vc_status u_status (
    .clk(clk_core),
    .rst(rst_core),
    .irq_enable(irq_enable),
    .irq_clear(irq_clear),
    .count_clear(count_clear),
    .frame_start(frame_start),
    .frame_finish(frame_finish),
    .finish_tag(finish_tag),
    .stripe_busy(stripe_busy),
    .flush_active(flush_active),
    .table_overflow(table_overflow),
    .merge_overflow(store_overflow),
    .record_dropped(write_dropped),
    .input_errors(input_errors),
    .vc_irq(vc_irq),
    .status_word(vc_status)
  );

  // scan chains are stitched in the layout; the top's own chains have no RTL output
  assign scan_out[TOP_SCAN_CHAINS-1:STRIPE_CHAINS] = '0;

  // partitions, stripe s in chains 8s to 8s+7
  lsd_stripe u_stripe0 (
    .clk_core(clk_core),
    .rst_n(stripe_rst_n[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[STRIPE_SCAN_CHAINS*0 +: STRIPE_SCAN_CHAINS]),
    .scan_out(scan_out[STRIPE_SCAN_CHAINS*0 +: STRIPE_SCAN_CHAINS]),
    .pix_data(lane_data[0]),
    .pix_valid(lane_valid[0]),
    .pix_sof(lane_sof[0]),
    .pix_eol(lane_eol[0]),
    .pix_ready(lane_ready[0]),
    .cfg_addr(stripe_cfg_addr[0]),
    .cfg_data(stripe_cfg_data[0]),
    .cfg_valid(stripe_cfg_valid[0]),
    .stripe_id(3'd0),
    .frag_data(frag_data[0]),
    .frag_valid(frag_valid[0]),
    .frag_last(frag_last[0]),
    .frag_ready(frag_ready[0]),
    .stat_busy(stat_busy[0]),
    .stat_overflow(stat_overflow[0]),
    .stat_frame_done(stat_frame_done[0])
  );

  lsd_stripe u_stripe1 (
    .clk_core(clk_core),
    .rst_n(stripe_rst_n[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[STRIPE_SCAN_CHAINS*1 +: STRIPE_SCAN_CHAINS]),
    .scan_out(scan_out[STRIPE_SCAN_CHAINS*1 +: STRIPE_SCAN_CHAINS]),
    .pix_data(lane_data[1]),
    .pix_valid(lane_valid[1]),
    .pix_sof(lane_sof[1]),
    .pix_eol(lane_eol[1]),
    .pix_ready(lane_ready[1]),
    .cfg_addr(stripe_cfg_addr[1]),
    .cfg_data(stripe_cfg_data[1]),
    .cfg_valid(stripe_cfg_valid[1]),
    .stripe_id(3'd1),
    .frag_data(frag_data[1]),
    .frag_valid(frag_valid[1]),
    .frag_last(frag_last[1]),
    .frag_ready(frag_ready[1]),
    .stat_busy(stat_busy[1]),
    .stat_overflow(stat_overflow[1]),
    .stat_frame_done(stat_frame_done[1])
  );

  lsd_stripe u_stripe2 (
    .clk_core(clk_core),
    .rst_n(stripe_rst_n[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[STRIPE_SCAN_CHAINS*2 +: STRIPE_SCAN_CHAINS]),
    .scan_out(scan_out[STRIPE_SCAN_CHAINS*2 +: STRIPE_SCAN_CHAINS]),
    .pix_data(lane_data[2]),
    .pix_valid(lane_valid[2]),
    .pix_sof(lane_sof[2]),
    .pix_eol(lane_eol[2]),
    .pix_ready(lane_ready[2]),
    .cfg_addr(stripe_cfg_addr[2]),
    .cfg_data(stripe_cfg_data[2]),
    .cfg_valid(stripe_cfg_valid[2]),
    .stripe_id(3'd2),
    .frag_data(frag_data[2]),
    .frag_valid(frag_valid[2]),
    .frag_last(frag_last[2]),
    .frag_ready(frag_ready[2]),
    .stat_busy(stat_busy[2]),
    .stat_overflow(stat_overflow[2]),
    .stat_frame_done(stat_frame_done[2])
  );

  lsd_stripe u_stripe3 (
    .clk_core(clk_core),
    .rst_n(stripe_rst_n[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[STRIPE_SCAN_CHAINS*3 +: STRIPE_SCAN_CHAINS]),
    .scan_out(scan_out[STRIPE_SCAN_CHAINS*3 +: STRIPE_SCAN_CHAINS]),
    .pix_data(lane_data[3]),
    .pix_valid(lane_valid[3]),
    .pix_sof(lane_sof[3]),
    .pix_eol(lane_eol[3]),
    .pix_ready(lane_ready[3]),
    .cfg_addr(stripe_cfg_addr[3]),
    .cfg_data(stripe_cfg_data[3]),
    .cfg_valid(stripe_cfg_valid[3]),
    .stripe_id(3'd3),
    .frag_data(frag_data[3]),
    .frag_valid(frag_valid[3]),
    .frag_last(frag_last[3]),
    .frag_ready(frag_ready[3]),
    .stat_busy(stat_busy[3]),
    .stat_overflow(stat_overflow[3]),
    .stat_frame_done(stat_frame_done[3])
  );

  lsd_stripe u_stripe4 (
    .clk_core(clk_core),
    .rst_n(stripe_rst_n[4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[STRIPE_SCAN_CHAINS*4 +: STRIPE_SCAN_CHAINS]),
    .scan_out(scan_out[STRIPE_SCAN_CHAINS*4 +: STRIPE_SCAN_CHAINS]),
    .pix_data(lane_data[4]),
    .pix_valid(lane_valid[4]),
    .pix_sof(lane_sof[4]),
    .pix_eol(lane_eol[4]),
    .pix_ready(lane_ready[4]),
    .cfg_addr(stripe_cfg_addr[4]),
    .cfg_data(stripe_cfg_data[4]),
    .cfg_valid(stripe_cfg_valid[4]),
    .stripe_id(3'd4),
    .frag_data(frag_data[4]),
    .frag_valid(frag_valid[4]),
    .frag_last(frag_last[4]),
    .frag_ready(frag_ready[4]),
    .stat_busy(stat_busy[4]),
    .stat_overflow(stat_overflow[4]),
    .stat_frame_done(stat_frame_done[4])
  );

  lsd_stripe u_stripe5 (
    .clk_core(clk_core),
    .rst_n(stripe_rst_n[5]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[STRIPE_SCAN_CHAINS*5 +: STRIPE_SCAN_CHAINS]),
    .scan_out(scan_out[STRIPE_SCAN_CHAINS*5 +: STRIPE_SCAN_CHAINS]),
    .pix_data(lane_data[5]),
    .pix_valid(lane_valid[5]),
    .pix_sof(lane_sof[5]),
    .pix_eol(lane_eol[5]),
    .pix_ready(lane_ready[5]),
    .cfg_addr(stripe_cfg_addr[5]),
    .cfg_data(stripe_cfg_data[5]),
    .cfg_valid(stripe_cfg_valid[5]),
    .stripe_id(3'd5),
    .frag_data(frag_data[5]),
    .frag_valid(frag_valid[5]),
    .frag_last(frag_last[5]),
    .frag_ready(frag_ready[5]),
    .stat_busy(stat_busy[5]),
    .stat_overflow(stat_overflow[5]),
    .stat_frame_done(stat_frame_done[5])
  );

endmodule
