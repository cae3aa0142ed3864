module hysteresis (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic step_request,

  // frame constants
  input  logic [10:0] low_threshold,
  input  logic [10:0] high_threshold,
  input  logic [8:0] row_last_beat,
  input  logic [8:0] owned_last_beat,
  input  logic signed [13:0] last_row,
  input  logic signed [14:0] column_low,
  input  logic signed [14:0] column_high,
  input  logic frame_close,

  // suppressed magnitude and bin pair of row f
  input  logic in_sof,
  input  logic in_tail,
  input  logic [8:0] in_index,
  input  logic [21:0] in_magnitude,
  input  logic [7:0] in_bin,

  // owned edge pair, one a step at most
  output logic emit_valid,
  output logic [1:0] emit_flag,
  output logic [7:0] emit_bin,
  output logic [9:0] emit_column,
  output logic [11:0] emit_row,
  output logic emit_row_last,
  output logic emit_last
);

  // a column of the buffer
  localparam int STRONG = 0;
  localparam int WEAK = 1;
  localparam int BIN = 2;
  localparam int STRONG_ABOVE = 6;
  localparam int EDGE_FLAG = 7;
  localparam int EDGE_BIN = 8;
  localparam int SLOT_BITS = 12;

  logic clock_enable;
  logic step_clk;

  logic a1_sof;
  logic a1_tail;
  logic a2_tail;
  logic [8:0] a1_index;
  logic [8:0] a2_index;
  logic [1:0] a1_strong;
  logic [1:0] a1_weak;
  logic [7:0] a1_bin;
  logic [1:0] a2_strong;
  logic [1:0] a2_weak;
  logic [7:0] a2_bin;
  logic [1:0] a3_strong;
  logic [1:0] a3_weak;
  logic [7:0] a3_bin;
  logic [4*SLOT_BITS-1:0] held;
  logic [2*SLOT_BITS-1:0] tail_pair;

  logic buffer_write;
  logic [7:0] buffer_address;
  logic [63:0] buffer_write_data;
  logic [63:0] buffer_read_data;
  logic [3:0] new_strong;
  logic [3:0] new_weak;
  logic [15:0] new_bin;
  logic [3:0] done_flag;
  logic [15:0] done_bin;

  logic [2*SLOT_BITS-1:0] held_pair;
  logic [1:0] w_any_strong;
  logic [1:0] w_strong;
  logic [1:0] w_weak;
  logic [7:0] w_bin;
  logic [1:0] w1_any_strong;
  logic [1:0] w1_strong;
  logic [1:0] w1_weak;
  logic [7:0] w1_bin;
  logic w2_upper_any_strong;
  logic [3:0] any_strong;
  logic [1:0] edge_flag;
  logic [1:0] e_flag;
  logic [7:0] e_bin;
  logic [1:0] e1_flag;
  logic [7:0] e1_bin;
  logic [1:0] e2_flag;
  logic [7:0] e2_bin;

  logic active;
  logic [8:0] emit_beat;
  logic signed [13:0] emit_line;
  logic [9:0] first_column;
  logic signed [14:0] column_position [2];
  logic [1:0] column_valid;
  logic row_valid;
  logic owned_beat;
  logic frame_row;

  // root clock gate: the pipeline moves one beat at each gated edge
  always_ff @(posedge clk) begin
    clock_enable <= rst | step_request;
  end

  lsd_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .scan_en(scan_en),
    .gated_clk(step_clk)
  );

  // row buffer: strong, weak and bin of row f-1 and strong of row f-2 for the window, and the finished edges
  // Finished edges wait in the buffer for one row, so that a row leaves only once the input rows below it are
  // complete and a short frame can still drop it. Word w takes the pair of beats 2w-4 and 2w-3, the latest
  // pair finished when it is written. A tail beat takes no access of its own, so the word of the two beats
  // before it is written then, one step early.
  assign buffer_write = in_index[0] | in_tail;
  assign new_strong = in_tail ? {a1_strong, a2_strong} : {a2_strong, a3_strong};
  assign new_weak = in_tail ? {a1_weak, a2_weak} : {a2_weak, a3_weak};
  assign new_bin = in_tail ? {a1_bin, a2_bin} : {a2_bin, a3_bin};
  assign done_flag = in_tail ? {e_flag, e1_flag} : {e1_flag, e2_flag};
  assign done_bin = in_tail ? {e_bin, e1_bin} : {e1_bin, e2_bin};

  always_comb begin
    if (in_tail) begin
      buffer_address = a1_index[8:1];
    end else if (in_index[0]) begin
      buffer_address = a2_index[8:1];
    end else begin
      buffer_address = in_index[8:1];
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      buffer_write_data[16*q +: 16] = {4'd0,
                                       done_bin[4*q +: 4],
                                       done_flag[q],
                                       held[SLOT_BITS*q + STRONG],
                                       new_bin[4*q +: 4],
                                       new_weak[q],
                                       new_strong[q]};
    end
  end

  lsd_sram_256x64 u_rb_edge (
    .clk(step_clk),
    .enable(1'b1),
    .write(buffer_write),
    .address(buffer_address),
    .write_data(buffer_write_data),
    .read_data(buffer_read_data)
  );

  // thresholds and input delay line
  always_ff @(posedge step_clk) begin
    if (rst) begin
      a1_sof <= 1'b0;
      a1_tail <= 1'b0;
      a2_tail <= 1'b0;
      a1_index <= '0;
      a2_index <= '0;
    end else begin
      a1_sof <= in_sof;
      a1_tail <= in_tail;
      a2_tail <= a1_tail;
      a1_index <= in_index;
      a2_index <= a1_index;
    end
  end

  always_ff @(posedge step_clk) begin
    for (int k = 0; k < 2; k++) begin
      a1_strong[k] <= in_magnitude[11*k +: 11] > high_threshold;
      a1_weak[k] <= in_magnitude[11*k +: 11] > low_threshold;
    end
    a1_bin <= in_bin;
    a2_strong <= a1_strong;
    a2_weak <= a1_weak;
    a2_bin <= a1_bin;
    a3_strong <= a2_strong;
    a3_weak <= a2_weak;
    a3_bin <= a2_bin;
    if (~a1_index[0] & ~a1_tail) begin
      for (int q = 0; q < 4; q++) begin
        held[SLOT_BITS*q +: SLOT_BITS] <= buffer_read_data[16*q +: SLOT_BITS];
      end
    end
    if (a2_tail) begin
      for (int k = 0; k < 2; k++) begin
        tail_pair[SLOT_BITS*k +: SLOT_BITS] <= {e1_bin[4*k +: 4],
                                                e1_flag[k],
                                                tail_pair[SLOT_BITS*k + STRONG],
                                                a2_bin[4*k +: 4],
                                                a2_weak[k],
                                                a2_strong[k]};
      end
    end
  end

  // window columns of the beat in a2
  always_comb begin
    if (a2_tail) begin
      held_pair = tail_pair;
    end else if (a2_index[0]) begin
      held_pair = held[4*SLOT_BITS-1:2*SLOT_BITS];
    end else begin
      held_pair = held[2*SLOT_BITS-1:0];
    end
  end

  always_ff @(posedge step_clk) begin
    for (int k = 0; k < 2; k++) begin
      w_any_strong[k] <= held_pair[SLOT_BITS*k + STRONG_ABOVE] | held_pair[SLOT_BITS*k + STRONG] | a2_strong[k];
      w_strong[k] <= held_pair[SLOT_BITS*k + STRONG];
      w_weak[k] <= held_pair[SLOT_BITS*k + WEAK];
      w_bin[4*k +: 4] <= held_pair[SLOT_BITS*k + BIN +: 4];
    end
    w1_any_strong <= w_any_strong;
    w1_strong <= w_strong;
    w1_weak <= w_weak;
    w1_bin <= w_bin;
    w2_upper_any_strong <= w1_any_strong[1];
  end

  // edges of beat k when beat k+1 is in w; any_strong[i] is column 2k-1+i
  assign any_strong = {w_any_strong[0], w1_any_strong, w2_upper_any_strong};

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      edge_flag[k] = w1_strong[k] | (w1_weak[k] & (any_strong[k] | any_strong[k+1] | any_strong[k+2]));
    end
  end

  always_ff @(posedge step_clk) begin
    e_flag <= edge_flag;
    e_bin <= w1_bin;
    e1_flag <= e_flag;
    e1_bin <= e_bin;
    e2_flag <= e1_flag;
    e2_bin <= e1_bin;
  end

  // emission of the finished row read back with the beat in a2
  // The position runs one row and one beat behind e: the sof beat in a2 emits beat B-4 of row -6.
  always_ff @(posedge step_clk) begin
    if (rst) begin
      emit_beat <= '0;
      emit_line <= '0;
    end else if (a1_sof) begin
      emit_beat <= row_last_beat - 9'd3;
      emit_line <= -14'sd6;
    end else if (emit_beat == row_last_beat) begin
      emit_beat <= '0;
      emit_line <= emit_line + 14'sd1;
    end else begin
      emit_beat <= emit_beat + 9'd1;
    end
  end

  // set when the frame's sof beat reaches a2, cleared by the frame's end beat
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (clock_enable & a1_sof) begin
      active <= 1'b1;
    end else if (frame_close) begin
      active <= 1'b0;
    end
  end

  assign first_column = {emit_beat, 1'b0} - 10'd4;
  assign column_position[0] = signed'({5'd0, first_column});
  assign column_position[1] = signed'({5'd0, first_column}) + 15'sd1;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      column_valid[k] = (column_position[k] >= column_low) & (column_position[k] <= column_high);
    end
  end

  assign row_valid = emit_line >= 14'sd4;
  assign owned_beat = (emit_beat >= 9'd2) & (emit_beat <= owned_last_beat);
  assign frame_row = (emit_line >= 14'sd0) & (emit_line <= last_row);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      emit_flag[k] = held_pair[SLOT_BITS*k + EDGE_FLAG] & row_valid & column_valid[k];
      emit_bin[4*k +: 4] = held_pair[SLOT_BITS*k + EDGE_BIN +: 4] & {4{emit_flag[k]}};
    end
  end

  assign emit_valid = clock_enable & active & owned_beat & frame_row;
  assign emit_column = first_column;
  assign emit_row = emit_line[11:0];
  assign emit_row_last = emit_beat == owned_last_beat;
  assign emit_last = emit_valid & emit_row_last & (emit_line == last_row);

endmodule
