module smooth3 (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic step_request,

  // raw pixel pair of row r
  input  logic in_sof,
  input  logic in_tail,
  input  logic [8:0] in_index,
  input  logic [15:0] in_pixels,

  // smoothed pixel pair of row r-1
  output logic out_sof,
  output logic out_tail,
  output logic [8:0] out_index,
  output logic [15:0] out_smooth
);

  logic clock_enable;
  logic step_clk;

  logic a1_sof;
  logic a2_sof;
  logic a1_tail;
  logic a2_tail;
  logic [8:0] a1_index;
  logic [8:0] a2_index;
  logic [15:0] a1_pixels;
  logic [15:0] a2_pixels;
  logic [15:0] a3_pixels;
  logic [63:0] held;
  logic [31:0] tail_pair;

  logic buffer_write;
  logic [7:0] buffer_address;
  logic [63:0] buffer_write_data;
  logic [63:0] buffer_read_data;
  logic [31:0] new_pixels;

  logic [31:0] older;
  logic [9:0] column_sum [2];
  logic v_sof;
  logic v1_sof;
  logic v_tail;
  logic v1_tail;
  logic [8:0] v_index;
  logic [8:0] v1_index;
  logic [19:0] v_sum;
  logic [19:0] v1_sum;
  logic [9:0] v2_upper;
  logic [11:0] total [2];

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

  // row buffer: column c holds p(c, r-1) in bits 7:0 and p(c, r-2) in bits 15:8
  // An even beat reads the word of its column pair, and each odd beat writes back the word of the pair that
  // has just passed a2, so the single port sees one access a step.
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

  assign new_pixels = in_tail ? {a1_pixels, a2_pixels} : {a2_pixels, a3_pixels};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      buffer_write_data[16*q +: 16] = {held[16*q +: 8], new_pixels[8*q +: 8]};
    end
  end

  lsd_sram_256x64 u_rb_raw (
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
    a1_pixels <= in_pixels;
    a2_pixels <= a1_pixels;
    a3_pixels <= a2_pixels;
    if (~a1_index[0] & ~a1_tail) begin
      held <= buffer_read_data;
    end
    if (a2_tail) begin
      for (int k = 0; k < 2; k++) begin
        tail_pair[16*k +: 16] <= {tail_pair[16*k +: 8], a2_pixels[8*k +: 8]};
      end
    end
  end

  // vertical [1 2 1] sums of the beat in a2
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
      column_sum[k] = {2'd0, older[16*k+8 +: 8]} + {1'd0, older[16*k +: 8], 1'b0} + {2'd0, a2_pixels[8*k +: 8]};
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
    v2_upper <= v1_sum[19:10];
  end

  // horizontal [1 2 1] sums, rounded: beat k is done when beat k+1 is in v
  assign total[0] = {2'd0, v2_upper} + {1'd0, v1_sum[9:0], 1'b0} + {2'd0, v1_sum[19:10]} + 12'd8;
  assign total[1] = {2'd0, v1_sum[9:0]} + {1'd0, v1_sum[19:10], 1'b0} + {2'd0, v_sum[9:0]} + 12'd8;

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
    out_smooth <= {total[1][11:4], total[0][11:4]};
  end

endmodule
