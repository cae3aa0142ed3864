module stripe_track
  import lsd_pkg::*;
  import track_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  frame_cfg_t frame_cfg,
  input  logic [2:0] stripe_id,

  // edge stream
  input  logic edge_valid,
  output logic edge_ready,
  input  logic [1:0] edge_flag,
  input  logic [7:0] edge_bin,
  input  logic [COL_BITS-1:0] edge_col,
  input  logic [ROW_BITS-1:0] edge_row,
  input  logic edge_row_last,
  input  logic edge_end,
  input  logic edge_short,

  // requests to the record transmitter
  output logic req_valid,
  input  logic req_ready,
  output track_req_t req,

  output logic frame_overflow
);

  logic track_clk;
  logic clock_on;
  logic tracker_busy;
  logic table_busy;
  logic close_busy;
  logic tracker_edge_ready;

  // root clock gate: the unit stops between frames and while the edge stream is empty
  always_ff @(posedge clk) begin
    clock_on <= rst || edge_valid || tracker_busy || table_busy || close_busy;
  end

  lsd_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_on),
    .scan_en(scan_en),
    .gated_clk(track_clk)
  );

  assign edge_ready = tracker_edge_ready && clock_on;

  logic label_enable;
  logic label_write;
  logic [7:0] label_address;
  logic [63:0] label_write_data;
  logic [63:0] label_read_data;
  logic [1:0] command_valid;
  bank_cmd_t command [2];
  logic command_space;
  logic [MERGE_SLOTS-1:0] merge_done;
  logic [MERGE_SLOTS-1:0] slot_busy;
  logic job_start;
  logic [ENTRIES-1:0] job_entries;
  logic [ROW_BITS-1:0] job_row;
  logic job_frame_end;
  logic job_short;
  logic job_overflow;
  logic sweep_idle;
  logic [1:0] event_valid;
  track_event_t event_data [2];
  logic event_space;
  logic close_request_valid;
  logic [ENTRY_BITS-1:0] close_request_entry;
  logic close_request_ready;
  logic [3:0] close_valid;
  seg_entry_t read_entry [4];
  logic [3:0] close_taken;

  tracker u_tracker (
    .clk(track_clk),
    .rst(rst),
    .frame_cfg(frame_cfg),
    .edge_valid(edge_valid && clock_on),
    .edge_ready(tracker_edge_ready),
    .edge_flag(edge_flag),
    .edge_bin(edge_bin),
    .edge_col(edge_col),
    .edge_row(edge_row),
    .edge_row_last(edge_row_last),
    .edge_end(edge_end),
    .edge_short(edge_short),
    .label_enable(label_enable),
    .label_write(label_write),
    .label_address(label_address),
    .label_write_data(label_write_data),
    .label_read_data(label_read_data),
    .command_valid(command_valid),
    .command(command),
    .command_space(command_space),
    .merge_done(merge_done),
    .slot_busy(slot_busy),
    .job_start(job_start),
    .job_entries(job_entries),
    .job_row(job_row),
    .job_frame_end(job_frame_end),
    .job_short(job_short),
    .job_overflow(job_overflow),
    .sweep_idle(sweep_idle),
    .event_valid(event_valid),
    .event_data(event_data),
    .event_space(event_space),
    .frame_overflow(frame_overflow),
    .busy(tracker_busy)
  );

  lsd_sram_256x64 u_rb_seg (
    .clk(track_clk),
    .enable(label_enable),
    .write(label_write),
    .address(label_address),
    .write_data(label_write_data),
    .read_data(label_read_data)
  );

  seg_table u_table (
    .clk(track_clk),
    .rst(rst),
    .command_valid(command_valid),
    .command(command),
    .command_space(command_space),
    .merge_done(merge_done),
    .close_request_valid(close_request_valid),
    .close_request_entry(close_request_entry),
    .close_request_ready(close_request_ready),
    .close_valid(close_valid),
    .read_entry(read_entry),
    .close_taken(close_taken),
    .busy(table_busy)
  );

  seg_close u_close (
    .clk(track_clk),
    .rst(rst),
    .job_start(job_start),
    .job_entries(job_entries),
    .job_row(job_row),
    .job_frame_end(job_frame_end),
    .job_short(job_short),
    .job_overflow(job_overflow),
    .sweep_idle(sweep_idle),
    .busy(close_busy),
    .slot_busy(slot_busy),
    .merge_done(merge_done),
    .event_valid(event_valid),
    .event_data(event_data),
    .event_space(event_space),
    .close_request_valid(close_request_valid),
    .close_request_entry(close_request_entry),
    .close_request_ready(close_request_ready),
    .close_valid(close_valid),
    .read_entry(read_entry),
    .close_taken(close_taken),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req(req)
  );

endmodule
