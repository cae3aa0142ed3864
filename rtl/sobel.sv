module sobel (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic step_request,

  // smoothed pixel pair of row y+1
  input  logic in_sof,
  input  logic in_tail,
  input  logic [8:0] in_index,
  input  logic [15:0] in_smooth,

  // gradients of row y, 11 bits signed, pixel k in bits 11k+10:11k
  output logic out_sof,
  output logic out_tail,
  output logic [8:0] out_index,
  output logic [21:0] out_gx,
  output logic [21:0] out_gy
);

  logic clock_enable;
  logic step_clk;

  logic a1_sof;
  logic a2_sof;
  logic a1_tail;
  logic a2_tail;
  logic [8:0] a1_index;
  logic [8:0] a2_index;
  logic [15:0] a1_smooth;
  logic [15:0] a2_smooth;
  logic [15:0] a3_smooth;
  logic [63:0] held;
  logic [31:0] tail_pair;

  logic buffer_write;
  logic [7:0] buffer_address;
  logic [63:0] buffer_write_data;
  logic [63:0] buffer_read_data;
  logic [31:0] new_smooth;

  logic [31:0] older;
  logic [9:0] column_sum [2];
  logic [8:0] column_difference [2];
  logic v_sof;
  logic v1_sof;
  logic v_tail;
  logic v1_tail;
  logic [8:0] v_index;
  logic [8:0] v1_index;
  logic [19:0] v_sum;
  logic [19:0] v1_sum;
  logic [9:0] v2_upper_sum;
  logic [17:0] v_difference;
  logic [17:0] v1_difference;
  logic [8:0] v2_upper_difference;
  logic [8:0] difference_column [4];
  logic [10:0] gx [2];
  logic [10:0] gy [2];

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

  // row buffer: column c holds s(c, y) in bits 7:0 and s(c, y-1) in bits 15:8
  // A tail beat takes no access of its own, so the word of the two beats before it is written then.
  assign buffer_write = in_index[0] | in_tail;

  always_comb begin
    if (in_tail) begin
      buffer_address = a1_index[8:1];
    end else if (in_index[0]) begin
      buffer_address = a2_index[8:1];
    end else begin
      buffer_address = in_index[8:1];
    end
  end
  assign new_smooth = in_tail ? {a1_smooth, a2_smooth} : {a2_smooth, a3_smooth};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      buffer_write_data[16*q +: 16] = {held[16*q +: 8], new_smooth[8*q +: 8]};
    end
  end

  lsd_sram_256x64 u_rb_smooth (
    .clk(step_clk),
    .enable(1'b1),
    .write(buffer_write),
    .address(buffer_address),
    .write_data(buffer_write_data),
    .read_data(buffer_read_data)
  );

  // input delay line
  always_ff @(posedge step_clk) begin
    if (rst) begin
      a1_sof <= 1'b0;
      a2_sof <= 1'b0;
      a1_tail <= 1'b0;
      a2_tail <= 1'b0;
      a1_index <= '0;
      a2_index <= '0;
    end else begin
      a1_sof <= in_sof;
      a2_sof <= a1_sof;
      a1_tail <= in_tail;
      a2_tail <= a1_tail;
      a1_index <= in_index;
      a2_index <= a1_index;
    end
  end

  always_ff @(posedge step_clk) begin
    a1_smooth <= in_smooth;
    a2_smooth <= a1_smooth;
    a3_smooth <= a2_smooth;
    if (~a1_index[0] & ~a1_tail) begin
      held <= buffer_read_data;
    end
    if (a2_tail) begin
      for (int k = 0; k < 2; k++) begin
        tail_pair[16*k +: 16] <= {tail_pair[16*k +: 8], a2_smooth[8*k +: 8]};
      end
    end
  end

  // vertical [1 2 1] sums and [-1 0 1] differences of the beat in a2
  always_comb begin
    if (a2_tail) begin
      older = tail_pair;
    end else if (a2_index[0]) begin
      older = held[63:32];
    end else begin
      older = held[31:0];
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      column_sum[k] = {2'd0, older[16*k+8 +: 8]} + {1'd0, older[16*k +: 8], 1'b0} + {2'd0, a2_smooth[8*k +: 8]};
      column_difference[k] = {1'b0, a2_smooth[8*k +: 8]} - {1'b0, older[16*k+8 +: 8]};
    end
  end

  always_ff @(posedge step_clk) begin
    if (rst) begin
      v_sof <= 1'b0;
      v1_sof <= 1'b0;
      v_tail <= 1'b0;
      v1_tail <= 1'b0;
      v_index <= '0;
      v1_index <= '0;
    end else begin
      v_sof <= a2_sof;
      v1_sof <= v_sof;
      v_tail <= a2_tail;
      v1_tail <= v_tail;
      v_index <= a2_index;
      v1_index <= v_index;
    end
  end

  always_ff @(posedge step_clk) begin
    v_sum <= {column_sum[1], column_sum[0]};
    v1_sum <= v_sum;
    v2_upper_sum <= v1_sum[19:10];
    v_difference <= {column_difference[1], column_difference[0]};
    v1_difference <= v_difference;
    v2_upper_difference <= v1_difference[17:9];
  end

  // Gx = v(c+1) - v(c-1), Gy = d(c-1) + 2d(c) + d(c+1): beat k is done when beat k+1 is in v
  assign difference_column[0] = v2_upper_difference;
  assign difference_column[1] = v1_difference[8:0];
  assign difference_column[2] = v1_difference[17:9];
  assign difference_column[3] = v_difference[8:0];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      gy[k] = {{2{difference_column[k][8]}}, difference_column[k]}
            + {difference_column[k+1][8], difference_column[k+1], 1'b0}
            + {{2{difference_column[k+2][8]}}, difference_column[k+2]};
    end
  end

  assign gx[0] = {1'b0, v1_sum[19:10]} - {1'b0, v2_upper_sum};
  assign gx[1] = {1'b0, v_sum[9:0]} - {1'b0, v1_sum[9:0]};

  always_ff @(posedge step_clk) begin
    if (rst) begin
      out_sof <= 1'b0;
      out_tail <= 1'b0;
      out_index <= '0;
    end else begin
      out_sof <= v1_sof;
      out_tail <= v1_tail;
      out_index <= v1_index;
    end
  end

  always_ff @(posedge step_clk) begin
    out_gx <= {gx[1], gx[0]};
    out_gy <= {gy[1], gy[0]};
  end

endmodule
