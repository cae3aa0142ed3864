module stripe_front
  import lsd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // pixels in
  input  logic [8*PIXELS_PER_CLOCK-1:0] pix_data,
  input  logic pix_valid,
  input  logic pix_sof,
  input  logic pix_eol,
  output logic pix_ready,

  // configuration in
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic cfg_valid,
  input  logic [2:0] stripe_id,

  // frame
  output frame_cfg_t frame_cfg,
  output logic frame_busy,
  input  logic frame_done,

  // edge stream
  output logic edge_valid,
  input  logic edge_ready,
  output logic [1:0] edge_flag,
  output logic [7:0] edge_bin,
  output logic [9:0] edge_col,
  output logic [11:0] edge_row,
  output logic edge_row_last,
  output logic edge_end,
  output logic edge_short
);

  localparam int QUEUE_DEPTH = 4;
  localparam int BEAT_BITS = 35;

  logic queue_ready;
  logic emit_last;
  logic end_push;
  logic frame_short;
  logic step_request;
  logic beat_sof;
  logic beat_tail;
  logic [8:0] beat_index;
  logic [15:0] beat_pixels;
  logic [8:0] row_last_beat;
  logic [8:0] owned_last_beat;
  logic signed [13:0] last_row;
  logic signed [14:0] column_low;
  logic signed [14:0] column_high;

  logic smooth_sof;
  logic smooth_tail;
  logic [8:0] smooth_index;
  logic [15:0] smooth_pixels;
  logic gradient_sof;
  logic gradient_tail;
  logic [8:0] gradient_index;
  logic [21:0] gradient_x;
  logic [21:0] gradient_y;
  logic orient_sof;
  logic orient_tail;
  logic [8:0] orient_index;
  logic [21:0] orient_magnitude;
  logic [7:0] orient_bin;
  logic suppress_sof;
  logic suppress_tail;
  logic [8:0] suppress_index;
  logic [21:0] suppress_magnitude;
  logic [7:0] suppress_bin;

  logic emit_valid;
  logic [1:0] emit_flag;
  logic [7:0] emit_bin;
  logic [9:0] emit_column;
  logic [11:0] emit_row;
  logic emit_row_last;

  logic [BEAT_BITS-1:0] queue [QUEUE_DEPTH];
  logic [BEAT_BITS-1:0] push_beat;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] count_next;
  logic push;
  logic pop;
  logic [11:0] end_row;

  stripe_rx u_rx (
    .clk(clk),
    .rst(rst),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .pix_ready(pix_ready),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_valid(cfg_valid),
    .stripe_id(stripe_id),
    .frame_cfg(frame_cfg),
    .frame_busy(frame_busy),
    .frame_done(frame_done),
    .queue_ready(queue_ready),
    .emit_last(emit_last),
    .end_push(end_push),
    .frame_short(frame_short),
    .step_request(step_request),
    .beat_sof(beat_sof),
    .beat_tail(beat_tail),
    .beat_index(beat_index),
    .beat_pixels(beat_pixels),
    .row_last_beat(row_last_beat),
    .owned_last_beat(owned_last_beat),
    .last_row(last_row),
    .column_low(column_low),
    .column_high(column_high)
  );

  smooth3 u_smooth (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .step_request(step_request),
    .in_sof(beat_sof),
    .in_tail(beat_tail),
    .in_index(beat_index),
    .in_pixels(beat_pixels),
    .out_sof(smooth_sof),
    .out_tail(smooth_tail),
    .out_index(smooth_index),
    .out_smooth(smooth_pixels)
  );

  sobel u_sobel (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .step_request(step_request),
    .in_sof(smooth_sof),
    .in_tail(smooth_tail),
    .in_index(smooth_index),
    .in_smooth(smooth_pixels),
    .out_sof(gradient_sof),
    .out_tail(gradient_tail),
    .out_index(gradient_index),
    .out_gx(gradient_x),
    .out_gy(gradient_y)
  );

  grad_orient u_orient (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .step_request(step_request),
    .floor_level(frame_cfg.floor),
    .in_sof(gradient_sof),
    .in_tail(gradient_tail),
    .in_index(gradient_index),
    .in_gx(gradient_x),
    .in_gy(gradient_y),
    .out_sof(orient_sof),
    .out_tail(orient_tail),
    .out_index(orient_index),
    .out_magnitude(orient_magnitude),
    .out_bin(orient_bin)
  );

  nms u_nms (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .step_request(step_request),
    .in_sof(orient_sof),
    .in_tail(orient_tail),
    .in_index(orient_index),
    .in_magnitude(orient_magnitude),
    .in_bin(orient_bin),
    .out_sof(suppress_sof),
    .out_tail(suppress_tail),
    .out_index(suppress_index),
    .out_magnitude(suppress_magnitude),
    .out_bin(suppress_bin)
  );

  hysteresis u_hysteresis (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .step_request(step_request),
    .low_threshold(frame_cfg.low),
    .high_threshold(frame_cfg.high),
    .row_last_beat(row_last_beat),
    .owned_last_beat(owned_last_beat),
    .last_row(last_row),
    .column_low(column_low),
    .column_high(column_high),
    .frame_close(end_push),
    .in_sof(suppress_sof),
    .in_tail(suppress_tail),
    .in_index(suppress_index),
    .in_magnitude(suppress_magnitude),
    .in_bin(suppress_bin),
    .emit_valid(emit_valid),
    .emit_flag(emit_flag),
    .emit_bin(emit_bin),
    .emit_column(emit_column),
    .emit_row(emit_row),
    .emit_row_last(emit_row_last),
    .emit_last(emit_last)
  );

  // edge queue
  // pix_ready and the flush steps are granted one cycle ahead, so the queue keeps room for the two beats
  // that can be pushed before a grant is withdrawn.
  assign end_row = last_row[13] ? 12'd0 : last_row[11:0] + 12'd1;
  assign push = emit_valid | end_push;
  assign pop = edge_valid & edge_ready;
  assign push_beat = end_push ? {1'b1, frame_short, 1'b0, end_row, 10'd0, 8'd0, 2'd0}
                              : {2'b00, emit_row_last, emit_row, emit_column, emit_bin, emit_flag};
  assign count_next = count + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      queue_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
      queue_ready <= count_next <= 3'(QUEUE_DEPTH - 2);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= push_beat;
    end
  end

  assign edge_valid = count != 3'd0;
  assign {edge_end, edge_short, edge_row_last, edge_row, edge_col, edge_bin, edge_flag} = queue[read_pointer];

  // checked from the sixth cycle out of reset, past the random start, since the stripe's reset acts from edge 6
  // of the first reset (Interface specification, Resets) and no beat comes sooner
  queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                               ##5 (push && count == 3'(QUEUE_DEPTH) -> pop));
  end_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0) ##5 (emit_valid -> ~end_push));

endmodule
