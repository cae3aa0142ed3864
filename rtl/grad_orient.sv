module grad_orient (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic step_request,
  input  logic [10:0] floor_level,

  // gradients, 11 bits signed, pixel k in bits 11k+10:11k
  input  logic in_sof,
  input  logic in_tail,
  input  logic [8:0] in_index,
  input  logic [21:0] in_gx,
  input  logic [21:0] in_gy,

  // magnitude (11 bits) and orientation bin (4 bits) of each pixel
  output logic out_sof,
  output logic out_tail,
  output logic [8:0] out_index,
  output logic [21:0] out_magnitude,
  output logic [7:0] out_bin
);

  logic clock_enable;
  logic step_clk;

  logic [9:0] abs_x [2];
  logic [9:0] abs_y [2];
  logic o1_sof;
  logic o2_sof;
  logic o1_tail;
  logic o2_tail;
  logic [8:0] o1_index;
  logic [8:0] o2_index;
  logic [9:0] o1_ax [2];
  logic [9:0] o1_ay [2];
  logic [1:0] o1_negative_x;
  logic [1:0] o1_negative_y;
  logic [9:0] o2_ax [2];
  logic [9:0] o2_ay [2];
  logic [1:0] o2_negative_x;
  logic [1:0] o2_negative_y;
  logic [10:0] o2_sum [2];
  logic [13:0] o2_x13 [2];
  logic [15:0] o2_x43 [2];
  logic [13:0] o2_y13 [2];
  logic [15:0] o2_y43 [2];
  logic [1:0] below_13x;
  logic [1:0] below_43x;
  logic [1:0] below_43y;
  logic [1:0] below_13y;
  logic [3:0] sector [2];
  logic [10:0] magnitude [2];
  logic [3:0] bin [2];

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

  // absolute values and signs
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      abs_x[k] = in_gx[11*k+10] ? 10'(-in_gx[11*k +: 11]) : in_gx[11*k +: 10];
      abs_y[k] = in_gy[11*k+10] ? 10'(-in_gy[11*k +: 11]) : in_gy[11*k +: 10];
    end
  end

  always_ff @(posedge step_clk) begin
    for (int k = 0; k < 2; k++) begin
      o1_ax[k] <= abs_x[k];
      o1_ay[k] <= abs_y[k];
      o1_negative_x[k] <= in_gx[11*k+10];
      o1_negative_y[k] <= in_gy[11*k+10];
    end
  end

  // magnitude and the tangent multiples 13 and 43 by shift and add
  always_ff @(posedge step_clk) begin
    for (int k = 0; k < 2; k++) begin
      o2_ax[k] <= o1_ax[k];
      o2_ay[k] <= o1_ay[k];
      o2_negative_x[k] <= o1_negative_x[k];
      o2_negative_y[k] <= o1_negative_y[k];
      o2_sum[k] <= {1'b0, o1_ax[k]} + {1'b0, o1_ay[k]};
      o2_x13[k] <= {1'b0, o1_ax[k], 3'b0} + {2'b0, o1_ax[k], 2'b0} + {4'b0, o1_ax[k]};
      o2_x43[k] <= {1'b0, o1_ax[k], 5'b0} + {3'b0, o1_ax[k], 3'b0} + {5'b0, o1_ax[k], 1'b0} + {6'b0, o1_ax[k]};
      o2_y13[k] <= {1'b0, o1_ay[k], 3'b0} + {2'b0, o1_ay[k], 2'b0} + {4'b0, o1_ay[k]};
      o2_y43[k] <= {1'b0, o1_ay[k], 5'b0} + {3'b0, o1_ay[k], 3'b0} + {5'b0, o1_ay[k], 1'b0} + {6'b0, o1_ay[k]};
    end
  end

  // bin from the compares and the signs; magnitude under the floor is 0
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      below_13x[k] = {o2_ay[k], 6'b0} < {2'b0, o2_x13[k]};
      below_43x[k] = {o2_ay[k], 6'b0} < o2_x43[k];
      below_43y[k] = {o2_ax[k], 6'b0} < o2_y43[k];
      below_13y[k] = {o2_ax[k], 6'b0} < {2'b0, o2_y13[k]};
      if (below_13x[k]) begin
        sector[k] = 4'd0;
      end else if (below_43x[k]) begin
        sector[k] = 4'd1;
      end else if (below_13y[k]) begin
        sector[k] = 4'd4;
      end else if (below_43y[k]) begin
        sector[k] = 4'd3;
      end else begin
        sector[k] = 4'd2;
      end
      case ({o2_negative_x[k], o2_negative_y[k]})
        2'b00: bin[k] = sector[k];
        2'b10: bin[k] = 4'd8 - sector[k];
        2'b11: bin[k] = 4'd8 + sector[k];
        default: bin[k] = 4'd0 - sector[k];
      endcase
      magnitude[k] = (o2_sum[k] < floor_level) ? 11'd0 : o2_sum[k];
    end
  end

  always_ff @(posedge step_clk) begin
    out_magnitude <= {magnitude[1], magnitude[0]};
    out_bin <= {bin[1], bin[0]};
  end

  // beat tags
  always_ff @(posedge step_clk) begin
    if (rst) begin
      o1_sof <= 1'b0;
      o2_sof <= 1'b0;
      out_sof <= 1'b0;
      o1_tail <= 1'b0;
      o2_tail <= 1'b0;
      out_tail <= 1'b0;
      o1_index <= '0;
      o2_index <= '0;
      out_index <= '0;
    end else begin
      o1_sof <= in_sof;
      o2_sof <= o1_sof;
      out_sof <= o2_sof;
      o1_tail <= in_tail;
      o2_tail <= o1_tail;
      out_tail <= o2_tail;
      o1_index <= in_index;
      o2_index <= o1_index;
      out_index <= o2_index;
    end
  end

endmodule
