module nms (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic step_request,

  // magnitude and bin pair of gradient row y+1
  input  logic in_sof,
  input  logic in_tail,
  input  logic [8:0] in_index,
  input  logic [21:0] in_magnitude,
  input  logic [7:0] in_bin,

  // suppressed magnitude and bin pair of row y
  output logic out_sof,
  output logic out_tail,
  output logic [8:0] out_index,
  output logic [21:0] out_magnitude,
  output logic [7:0] out_bin
);

  // a column of the buffers: bin in bits 14:11, magnitude in bits 10:0
  localparam int SLOT_BITS = 15;

  logic clock_enable;
  logic step_clk;

  logic a1_sof;
  logic a2_sof;
  logic a1_tail;
  logic a2_tail;
  logic [8:0] a1_index;
  logic [8:0] a2_index;
  logic [2*SLOT_BITS-1:0] a1_gradient;
  logic [2*SLOT_BITS-1:0] a2_gradient;
  logic [2*SLOT_BITS-1:0] a3_gradient;
  logic [4*SLOT_BITS-1:0] held_middle;
  logic [43:0] held_top;
  logic [2*SLOT_BITS-1:0] tail_middle;
  logic [21:0] tail_top;

  logic buffer_write;
  logic [7:0] buffer_address;
  logic [63:0] middle_write_data;
  logic [63:0] middle_read_data;
  logic [63:0] top_write_data;
  logic [63:0] top_read_data;
  logic [4*SLOT_BITS-1:0] new_gradient;

  logic [2*SLOT_BITS-1:0] middle_pair;
  logic [21:0] top_pair;

  // window columns: top magnitude, middle bin and magnitude, bottom magnitude
  localparam int COLUMN_BITS = 11 + SLOT_BITS + 11;
  logic [2*COLUMN_BITS-1:0] w_column;
  logic [2*COLUMN_BITS-1:0] w1_column;
  logic [32:0] w2_upper_column;
  logic w_sof;
  logic w1_sof;
  logic w_tail;
  logic w1_tail;
  logic [8:0] w_index;
  logic [8:0] w1_index;
  logic [COLUMN_BITS-1:0] window [4];
  logic [10:0] column_top [4];
  logic [10:0] column_middle [4];
  logic [10:0] column_bottom [4];
  logic [3:0] column_bin [4];
  logic [10:0] first [2];
  logic [10:0] second [2];
  logic [1:0] keep;
  logic [10:0] kept [2];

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

  // row buffers: u_rb_grad0 holds row y, u_rb_grad1 row y-1, both read at even beats and written at odd ones
  // A tail beat takes no access of its own, so the word of the two beats before it is written then.
  assign buffer_write = in_index[0] | in_tail;
  assign new_gradient = in_tail ? {a1_gradient, a2_gradient} : {a2_gradient, a3_gradient};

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
      middle_write_data[16*q +: 16] = {1'b0, new_gradient[SLOT_BITS*q +: SLOT_BITS]};
      top_write_data[16*q +: 16] = {1'b0, held_middle[SLOT_BITS*q +: SLOT_BITS]};
    end
  end

  lsd_sram_256x64 u_rb_grad0 (
    .clk(step_clk),
    .enable(1'b1),
    .write(buffer_write),
    .address(buffer_address),
    .write_data(middle_write_data),
    .read_data(middle_read_data)
  );

  lsd_sram_256x64 u_rb_grad1 (
    .clk(step_clk),
    .enable(1'b1),
    .write(buffer_write),
    .address(buffer_address),
    .write_data(top_write_data),
    .read_data(top_read_data)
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
    a1_gradient <= {in_bin[7:4], in_magnitude[21:11], in_bin[3:0], in_magnitude[10:0]};
    a2_gradient <= a1_gradient;
    a3_gradient <= a2_gradient;
    if (~a1_index[0] & ~a1_tail) begin
      for (int q = 0; q < 4; q++) begin
        held_middle[SLOT_BITS*q +: SLOT_BITS] <= middle_read_data[16*q +: SLOT_BITS];
        held_top[11*q +: 11] <= top_read_data[16*q +: 11];
      end
    end
    if (a2_tail) begin
      tail_middle <= a2_gradient;
      for (int k = 0; k < 2; k++) begin
        tail_top[11*k +: 11] <= tail_middle[SLOT_BITS*k +: 11];
      end
    end
  end

  // window columns of the beat in a2
  always_comb begin
    if (a2_tail) begin
      middle_pair = tail_middle;
      top_pair = tail_top;
    end else if (a2_index[0]) begin
      middle_pair = held_middle[4*SLOT_BITS-1:2*SLOT_BITS];
      top_pair = held_top[43:22];
    end else begin
      middle_pair = held_middle[2*SLOT_BITS-1:0];
      top_pair = held_top[21:0];
    end
  end

  always_ff @(posedge step_clk) begin
    if (rst) begin
      w_sof <= 1'b0;
      w1_sof <= 1'b0;
      w_tail <= 1'b0;
      w1_tail <= 1'b0;
      w_index <= '0;
      w1_index <= '0;
    end else begin
      w_sof <= a2_sof;
      w1_sof <= w_sof;
      w_tail <= a2_tail;
      w1_tail <= w_tail;
      w_index <= a2_index;
      w1_index <= w_index;
    end
  end

  always_ff @(posedge step_clk) begin
    for (int k = 0; k < 2; k++) begin
      w_column[COLUMN_BITS*k +: COLUMN_BITS] <= {top_pair[11*k +: 11],
                                                 middle_pair[SLOT_BITS*k +: SLOT_BITS],
                                                 a2_gradient[SLOT_BITS*k +: 11]};
    end
    w1_column <= w_column;
    w2_upper_column <= {w1_column[2*COLUMN_BITS-1:2*COLUMN_BITS-11], w1_column[COLUMN_BITS+21:COLUMN_BITS]};
  end

  // suppression of beat k when beat k+1 is in w; window[i] is column 2k-1+i
  // Bins on a tie between two directions take the axis, so a mirrored image gives mirrored edges.
  assign window[0] = {w2_upper_column[32:22], 4'd0, w2_upper_column[21:0]};
  assign window[1] = w1_column[COLUMN_BITS-1:0];
  assign window[2] = w1_column[2*COLUMN_BITS-1:COLUMN_BITS];
  assign window[3] = w_column[COLUMN_BITS-1:0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      {column_top[i], column_bin[i], column_middle[i], column_bottom[i]} = window[i];
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      case (column_bin[k+1][2:0])
        3'd2: begin
          first[k] = column_top[k];
          second[k] = column_bottom[k+2];
        end
        3'd3, 3'd4, 3'd5: begin
          first[k] = column_top[k+1];
          second[k] = column_bottom[k+1];
        end
        3'd6: begin
          first[k] = column_top[k+2];
          second[k] = column_bottom[k];
        end
        default: begin
          first[k] = column_middle[k];
          second[k] = column_middle[k+2];
        end
      endcase
      keep[k] = (column_middle[k+1] != 11'd0) & (column_middle[k+1] >= first[k]) & (column_middle[k+1] >= second[k]);
      kept[k] = keep[k] ? column_middle[k+1] : 11'd0;
    end
  end

  always_ff @(posedge step_clk) begin
    if (rst) begin
      out_sof <= 1'b0;
      out_tail <= 1'b0;
      out_index <= '0;
    end else begin
      out_sof <= w1_sof;
      out_tail <= w1_tail;
      out_index <= w1_index;
    end
  end

  always_ff @(posedge step_clk) begin
    out_magnitude <= {kept[1], kept[0]};
    out_bin <= {column_bin[2], column_bin[1]};
  end

endmodule
