module closure #(
  parameter int COUNT_BITS = 14,
  parameter int SX_BITS = 26,
  parameter int SY_BITS = 26,
  parameter int SXX_BITS = 38,
  parameter int SXY_BITS = 38,
  parameter int SYY_BITS = 38,
  parameter int SIDE_BITS = 1,
  // cycles from in_valid to out_valid: at least 9; a tenth registers the operands inside, in copies that share
  // out their fan-out into the products; from 13 on, the products of stages 1, 3 and 6 take two cycles each,
  // first in carry-save form and then summed, those of D into one carry-save pair; each further cycle adds an
  // output stage
  parameter int CLOSURE_LATENCY = 9
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // one test a cycle, never stalled; the sums are exact, in any one origin with no negative coordinate, and
  // may have wrapped only with a saturated count, which fails. in_wake is 1 in the cycle before each in_valid
  // and opens the clock gate; tie it to 1 where nothing gives that warning.
  input  logic in_wake,
  input  logic in_valid,
  input  logic [COUNT_BITS-1:0] in_count,
  input  logic [SX_BITS-1:0] in_sx,
  input  logic [SY_BITS-1:0] in_sy,
  input  logic [SXX_BITS-1:0] in_sxx,
  input  logic [SXY_BITS-1:0] in_sxy,
  input  logic [SYY_BITS-1:0] in_syy,
  input  logic [7:0] in_tau,
  input  logic [COUNT_BITS-1:0] in_nmin,
  input  logic [9:0] in_lmin,
  input  logic [SIDE_BITS-1:0] in_side,

  // result and sideband of each test, CLOSURE_LATENCY cycles after it
  output logic out_valid,
  output logic out_pass,
  output logic out_cxy_negative,
  output logic [SIDE_BITS-1:0] out_side
);

  localparam int STAGES = 9;
  localparam int INPUT_STAGES = CLOSURE_LATENCY > STAGES ? 1 : 0;
  localparam int SPLIT_STAGES = CLOSURE_LATENCY >= STAGES + 4 ? 3 : 0;
  localparam bit SPLIT = SPLIT_STAGES != 0;
  localparam int EXTRA_STAGES = CLOSURE_LATENCY - STAGES - INPUT_STAGES - SPLIT_STAGES;
  localparam int LAST = STAGES + INPUT_STAGES + SPLIT_STAGES;

  // operand splits
  localparam int S1_BITS = SX_BITS > SY_BITS ? SX_BITS : SY_BITS;
  localparam int S2_MAX = SXX_BITS > SXY_BITS ? SXX_BITS : SXY_BITS;
  localparam int S2_BITS = S2_MAX > SYY_BITS ? S2_MAX : SYY_BITS;
  localparam int COUNT_LO = (COUNT_BITS + 1) / 2;
  localparam int COUNT_HI = COUNT_BITS - COUNT_LO;

  // exact scatter terms, signed
  localparam int C_PRODUCT = COUNT_BITS + S2_BITS > 2 * S1_BITS ? COUNT_BITS + S2_BITS : 2 * S1_BITS;
  localparam int C_BITS = C_PRODUCT + 1;
  localparam int NORM_BITS = 15;

  // length test: 12 (Cxx + Cyy) - (LMIN n)^2, signed
  localparam int LMIN_BITS = 10;
  localparam int LN_BITS = LMIN_BITS + COUNT_BITS;
  localparam int LN_QUARTER = (LN_BITS + 3) / 4;
  localparam int LONG_BITS = C_BITS + 5;

  // collinearity test: TAU T^2 - 1024 D, signed
  localparam int TRACE_BITS = NORM_BITS + 1;
  localparam int SQUARE_BITS = 2 * TRACE_BITS;
  localparam int MARGIN_BITS = SQUARE_BITS + 10;

  localparam int WIDE = LONG_BITS > MARGIN_BITS ? LONG_BITS : MARGIN_BITS;

  typedef logic [1:0][WIDE-1:0] pair_t;

  function automatic int width_of(input int value);
    int width;
    width = 0;
    while ((1 << width) <= value) begin
      width++;
    end
    return width;
  endfunction

  // carry-save adder, modulo 2^WIDE
  function automatic pair_t compress(input logic [WIDE-1:0] a, input logic [WIDE-1:0] b, input logic [WIDE-1:0] c);
    pair_t result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  localparam int SHIFT_BITS = width_of(C_BITS - 1 - NORM_BITS);

  // nine rows to two in four carry-save levels
  function automatic pair_t reduce9(input logic [8:0][WIDE-1:0] rows);
    logic [5:0][WIDE-1:0] level1;
    logic [3:0][WIDE-1:0] level2;
    logic [2:0][WIDE-1:0] level3;
    level1[1:0] = compress(rows[0], rows[1], rows[2]);
    level1[3:2] = compress(rows[3], rows[4], rows[5]);
    level1[5:4] = compress(rows[6], rows[7], rows[8]);
    level2[1:0] = compress(level1[0], level1[1], level1[2]);
    level2[3:2] = compress(level1[3], level1[4], level1[5]);
    level3[1:0] = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    return compress(level3[0], level3[1], level3[2]);
  endfunction

  // eight rows to two in four carry-save levels
  function automatic pair_t reduce8(input logic [7:0][WIDE-1:0] rows);
    logic [5:0][WIDE-1:0] level1;
    logic [3:0][WIDE-1:0] level2;
    logic [2:0][WIDE-1:0] level3;
    level1[1:0] = compress(rows[0], rows[1], rows[2]);
    level1[3:2] = compress(rows[3], rows[4], rows[5]);
    level1[5:4] = rows[7:6];
    level2[1:0] = compress(level1[0], level1[1], level1[2]);
    level2[3:2] = compress(level1[3], level1[4], level1[5]);
    level3[1:0] = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    return compress(level3[0], level3[1], level3[2]);
  endfunction

  // a product of at most eight bits by a wide operand, in carry-save form
  function automatic pair_t multiply_pair(input logic [7:0] narrow, input logic [WIDE-1:0] wide);
    logic [7:0][WIDE-1:0] rows;
    for (int k = 0; k < 8; k++) begin
      rows[k] = narrow[k] ? wide << k : '0;
    end
    return reduce8(rows);
  endfunction

  // clock gate
  logic [CLOSURE_LATENCY:1] valid;
  logic gate_enable;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= in_wake | in_valid | (|valid[CLOSURE_LATENCY-2:1]);
    end
  end

  lsd_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // valid and sideband
  logic [SIDE_BITS-1:0] side [1:CLOSURE_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[CLOSURE_LATENCY-1:1], in_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    side[1] <= in_side;
    for (int s = 2; s <= CLOSURE_LATENCY; s++) begin
      side[s] <= side[s-1];
    end
  end

  // operands, registered here when the latency allows: the count in a copy for each half of each moment and one
  // for the length test, Sx and Sy in a copy for each scatter term that reads them
  logic [6:0][COUNT_BITS-1:0] count_0;
  logic [1:0][SX_BITS-1:0] sx_0;
  logic [1:0][SY_BITS-1:0] sy_0;
  logic [SXX_BITS-1:0] sxx_0;
  logic [SXY_BITS-1:0] sxy_0;
  logic [SYY_BITS-1:0] syy_0;
  logic [7:0] tau_0;
  logic [COUNT_BITS-1:0] nmin_0;
  logic [9:0] lmin_0;

  if (INPUT_STAGES != 0) begin : g_input
    always_ff @(posedge gated_clk) begin
      count_0 <= {7{in_count}};
      sx_0 <= {2{in_sx}};
      sy_0 <= {2{in_sy}};
      sxx_0 <= in_sxx;
      sxy_0 <= in_sxy;
      syy_0 <= in_syy;
      tau_0 <= in_tau;
      nmin_0 <= in_nmin;
      lmin_0 <= in_lmin;
    end
  end else begin : g_direct
    assign count_0 = {7{in_count}};
    assign sx_0 = {2{in_sx}};
    assign sy_0 = {2{in_sy}};
    assign sxx_0 = in_sxx;
    assign sxy_0 = in_sxy;
    assign syy_0 = in_syy;
    assign tau_0 = in_tau;
    assign nmin_0 = in_nmin;
    assign lmin_0 = in_lmin;
  end

  // stages 1 to 3: Cxx, Cyy and Cxy as n M - A B, from halves of n and M and quarters of A; a square takes
  // quarter k times {A above quarter k, 0, quarter k}, which counts each cross term once, doubled
  logic [C_BITS-1:0] c_3 [3];

  for (genvar t = 0; t < 3; t++) begin : g_scatter
    localparam int M_BITS = t == 0 ? SXX_BITS : t == 1 ? SYY_BITS : SXY_BITS;
    localparam int M_LO = (M_BITS + 1) / 2;
    localparam int A_BITS = t == 1 ? SY_BITS : SX_BITS;
    localparam int QUARTER = (A_BITS + 3) / 4;
    localparam bit SQUARE = t != 2;

    logic [1:0][COUNT_LO-1:0] count_lo;
    logic [1:0][COUNT_HI-1:0] count_hi;
    logic [M_BITS-1:0] moment;
    logic [A_BITS-1:0] first;
    logic [COUNT_LO+M_LO-1:0] moment_part_1 [4];
    logic [8:0][WIDE-1:0] rows;
    pair_t pair;
    logic [C_BITS-1:0] sum_2;
    logic [C_BITS-1:0] carry_2;
    logic [C_BITS-1:0] total_3;

    for (genvar h = 0; h < 2; h++) begin : g_count
      assign count_lo[h] = count_0[2*t+h][COUNT_LO-1:0];
      assign count_hi[h] = count_0[2*t+h][COUNT_BITS-1:COUNT_LO];
    end

    assign moment = t == 0 ? M_BITS'(sxx_0) : t == 1 ? M_BITS'(syy_0) : M_BITS'(sxy_0);
    assign first = t == 0 ? A_BITS'(sx_0[0]) : t == 1 ? A_BITS'(sy_0[0]) : A_BITS'(sx_0[1]);

    if (SPLIT) begin : g_moment_split
      pair_t moment_pair [4];
      logic [COUNT_LO+M_LO-1:0] moment_sum [4];
      logic [COUNT_LO+M_LO-1:0] moment_carry [4];

      assign moment_pair[0] = multiply_pair(8'(count_lo[0]), WIDE'(moment[M_LO-1:0]));
      assign moment_pair[1] = multiply_pair(8'(count_lo[1]), WIDE'(moment[M_BITS-1:M_LO]));
      assign moment_pair[2] = multiply_pair(8'(count_hi[0]), WIDE'(moment[M_LO-1:0]));
      assign moment_pair[3] = multiply_pair(8'(count_hi[1]), WIDE'(moment[M_BITS-1:M_LO]));

      always_ff @(posedge gated_clk) begin
        for (int j = 0; j < 4; j++) begin
          moment_sum[j] <= moment_pair[j][0][COUNT_LO+M_LO-1:0];
          moment_carry[j] <= moment_pair[j][1][COUNT_LO+M_LO-1:0];
          moment_part_1[j] <= moment_sum[j] + moment_carry[j];
        end
      end
    end else begin : g_moment_whole
      always_ff @(posedge gated_clk) begin
        moment_part_1[0] <= count_lo[0] * moment[M_LO-1:0];
        moment_part_1[1] <= count_lo[1] * moment[M_BITS-1:M_LO];
        moment_part_1[2] <= count_hi[0] * moment[M_LO-1:0];
        moment_part_1[3] <= count_hi[1] * moment[M_BITS-1:M_LO];
      end
    end

    assign rows[0] = WIDE'(moment_part_1[0]);
    assign rows[1] = WIDE'(moment_part_1[1]) << M_LO;
    assign rows[2] = WIDE'(moment_part_1[2]) << COUNT_LO;
    assign rows[3] = WIDE'(moment_part_1[3]) << (COUNT_LO + M_LO);
    assign rows[8] = WIDE'(4);

    for (genvar k = 0; k < 4; k++) begin : g_quarter
      localparam int PIECE_BITS = k < 3 ? QUARTER : A_BITS - 3 * QUARTER;
      localparam int OTHER_BITS = !SQUARE ? SY_BITS : k < 3 ? A_BITS - QUARTER * k + 1 : PIECE_BITS;
      localparam int ROW_SHIFT = SQUARE ? 2 * QUARTER * k : QUARTER * k;

      logic [PIECE_BITS-1:0] piece;
      logic [OTHER_BITS-1:0] other;
      logic [PIECE_BITS+OTHER_BITS-1:0] part_1;

      assign piece = first[QUARTER*k +: PIECE_BITS];

      if (!SQUARE) begin : g_cross
        assign other = sy_0[1];
      end else if (k < 3) begin : g_square
        assign other = {first[A_BITS-1:QUARTER*(k+1)], 1'b0, piece};
      end else begin : g_top
        assign other = piece;
      end

      if (SPLIT) begin : g_part_split
        pair_t part_pair;
        logic [PIECE_BITS+OTHER_BITS-1:0] part_sum;
        logic [PIECE_BITS+OTHER_BITS-1:0] part_carry;

        assign part_pair = multiply_pair(8'(piece), WIDE'(other));

        always_ff @(posedge gated_clk) begin
          part_sum <= part_pair[0][PIECE_BITS+OTHER_BITS-1:0];
          part_carry <= part_pair[1][PIECE_BITS+OTHER_BITS-1:0];
          part_1 <= part_sum + part_carry;
        end
      end else begin : g_part_whole
        always_ff @(posedge gated_clk) begin
          part_1 <= piece * other;
        end
      end

      assign rows[4+k] = ~(WIDE'(part_1) << ROW_SHIFT);
    end

    assign pair = reduce9(rows);

    always_ff @(posedge gated_clk) begin
      sum_2 <= pair[0][C_BITS-1:0];
      carry_2 <= pair[1][C_BITS-1:0];
    end

    // the sum of stage 3 takes both of its cycles when split, the low half first with its carry
    if (SPLIT) begin : g_total_split
      localparam int LOW_HALF = C_BITS / 2;

      logic [LOW_HALF:0] low_total;
      logic [C_BITS-LOW_HALF-1:0] high_sum;
      logic [C_BITS-LOW_HALF-1:0] high_carry;

      always_ff @(posedge gated_clk) begin
        low_total <= {1'b0, sum_2[LOW_HALF-1:0]} + {1'b0, carry_2[LOW_HALF-1:0]};
        high_sum <= sum_2[C_BITS-1:LOW_HALF];
        high_carry <= carry_2[C_BITS-1:LOW_HALF];
        total_3 <= {high_sum + high_carry + (C_BITS-LOW_HALF)'(low_total[LOW_HALF]), low_total[LOW_HALF-1:0]};
      end
    end else begin : g_total_whole
      always_ff @(posedge gated_clk) begin
        total_3 <= sum_2 + carry_2;
      end
    end

    assign c_3[t] = total_3;
  end

  // length test operands: LMIN n in stage 2, the quarters of its square in stage 3
  logic [LMIN_BITS+COUNT_LO-1:0] ln_part_1 [2];
  logic [LN_BITS-1:0] ln_2;
  logic count_ok_1;
  logic count_ok_2;
  logic count_ok_3;
  logic [7:0] tau_1;
  logic [7:0] tau_2;
  logic [7:0] tau_3;
  logic [8:0][WIDE-1:0] long_rows;
  logic count_ok_0;

  assign count_ok_0 = (count_0[6] >= nmin_0) & (count_0[6] != '1);

  if (SPLIT) begin : g_length_split
    pair_t ln_pair [2];
    logic [LMIN_BITS+COUNT_LO-1:0] ln_sum [2];
    logic [LMIN_BITS+COUNT_LO-1:0] ln_carry [2];
    logic count_ok_early;
    logic count_ok_late;
    logic [7:0] tau_early;
    logic [7:0] tau_late;

    assign ln_pair[0] = multiply_pair(8'(count_0[6][COUNT_LO-1:0]), WIDE'(lmin_0));
    assign ln_pair[1] = multiply_pair(8'(count_0[6][COUNT_BITS-1:COUNT_LO]), WIDE'(lmin_0));

    always_ff @(posedge gated_clk) begin
      for (int j = 0; j < 2; j++) begin
        ln_sum[j] <= ln_pair[j][0][LMIN_BITS+COUNT_LO-1:0];
        ln_carry[j] <= ln_pair[j][1][LMIN_BITS+COUNT_LO-1:0];
        ln_part_1[j] <= ln_sum[j] + ln_carry[j];
      end
      count_ok_early <= count_ok_0;
      count_ok_1 <= count_ok_early;
      tau_early <= tau_0;
      tau_1 <= tau_early;
      count_ok_late <= count_ok_2;
      count_ok_3 <= count_ok_late;
      tau_late <= tau_2;
      tau_3 <= tau_late;
    end
  end else begin : g_length_whole
    always_ff @(posedge gated_clk) begin
      ln_part_1[0] <= lmin_0 * count_0[6][COUNT_LO-1:0];
      ln_part_1[1] <= lmin_0 * count_0[6][COUNT_BITS-1:COUNT_LO];
      count_ok_1 <= count_ok_0;
      tau_1 <= tau_0;
      count_ok_3 <= count_ok_2;
      tau_3 <= tau_2;
    end
  end

  always_ff @(posedge gated_clk) begin
    ln_2 <= LN_BITS'(ln_part_1[0]) + (LN_BITS'(ln_part_1[1]) << COUNT_LO);
    count_ok_2 <= count_ok_1;
    tau_2 <= tau_1;
  end

  for (genvar k = 0; k < 4; k++) begin : g_length_quarter
    localparam int PIECE_BITS = k < 3 ? LN_QUARTER : LN_BITS - 3 * LN_QUARTER;
    localparam int OTHER_BITS = k < 3 ? LN_BITS - LN_QUARTER * k + 1 : PIECE_BITS;

    logic [PIECE_BITS-1:0] piece;
    logic [OTHER_BITS-1:0] other;
    logic [PIECE_BITS+OTHER_BITS-1:0] part_3;

    assign piece = ln_2[LN_QUARTER*k +: PIECE_BITS];

    if (k < 3) begin : g_square
      assign other = {ln_2[LN_BITS-1:LN_QUARTER*(k+1)], 1'b0, piece};
    end else begin : g_top
      assign other = piece;
    end

    if (SPLIT) begin : g_part_split
      pair_t part_pair;
      logic [PIECE_BITS+OTHER_BITS-1:0] part_sum;
      logic [PIECE_BITS+OTHER_BITS-1:0] part_carry;

      assign part_pair = multiply_pair(8'(piece), WIDE'(other));

      always_ff @(posedge gated_clk) begin
        part_sum <= part_pair[0][PIECE_BITS+OTHER_BITS-1:0];
        part_carry <= part_pair[1][PIECE_BITS+OTHER_BITS-1:0];
        part_3 <= part_sum + part_carry;
      end
    end else begin : g_part_whole
      always_ff @(posedge gated_clk) begin
        part_3 <= piece * other;
      end
    end

    assign long_rows[4+k] = ~(WIDE'(part_3) << (2 * LN_QUARTER * k));
  end

  // stage 4: shared exponent and the length test to carry-save form
  logic [C_BITS-2:0] c_max_bits;
  logic [SHIFT_BITS-1:0] shift;
  logic [C_BITS-1:0] c_4 [3];
  logic [SHIFT_BITS-1:0] shift_4;
  logic [LONG_BITS-1:0] long_sum_4;
  logic [LONG_BITS-1:0] long_carry_4;
  logic count_ok_4;
  logic [7:0] tau_4;
  pair_t long_pair;

  // Cxx and Cyy are never negative, so the bit length of the larger one is that of their OR
  assign c_max_bits = c_3[0][C_BITS-2:0] | c_3[1][C_BITS-2:0];

  always_comb begin
    shift = '0;
    for (int j = NORM_BITS; j < C_BITS - 1; j++) begin
      if (c_max_bits[j]) begin
        shift = SHIFT_BITS'(j - NORM_BITS + 1);
      end
    end
  end

  assign long_rows[0] = WIDE'(signed'(c_3[0])) << 3;
  assign long_rows[1] = WIDE'(signed'(c_3[0])) << 2;
  assign long_rows[2] = WIDE'(signed'(c_3[1])) << 3;
  assign long_rows[3] = WIDE'(signed'(c_3[1])) << 2;
  assign long_rows[8] = WIDE'(4);
  assign long_pair = reduce9(long_rows);

  always_ff @(posedge gated_clk) begin
    c_4 <= c_3;
    shift_4 <= shift;
    long_sum_4 <= long_pair[0][LONG_BITS-1:0];
    long_carry_4 <= long_pair[1][LONG_BITS-1:0];
    count_ok_4 <= count_ok_3;
    tau_4 <= tau_3;
  end

  // stage 5: normalize; trace and |cxy|; length test
  logic [NORM_BITS-1:0] cxx_norm;
  logic [NORM_BITS-1:0] cyy_norm;
  logic [NORM_BITS:0] cxy_norm;
  logic [LONG_BITS-1:0] long_total;
  logic [NORM_BITS-1:0] cxx_5;
  logic [NORM_BITS-1:0] cyy_5;
  logic [NORM_BITS:0] cxy_magnitude_5;
  logic [TRACE_BITS-1:0] trace_5;
  logic qualified_5;
  logic negative_5;
  logic [7:0] tau_5;

  assign cxx_norm = NORM_BITS'(c_4[0] >> shift_4);
  assign cyy_norm = NORM_BITS'(c_4[1] >> shift_4);
  assign cxy_norm = (NORM_BITS + 1)'(signed'(c_4[2]) >>> shift_4);
  assign long_total = long_sum_4 + long_carry_4;

  always_ff @(posedge gated_clk) begin
    cxx_5 <= cxx_norm;
    cyy_5 <= cyy_norm;
    cxy_magnitude_5 <= cxy_norm[NORM_BITS] ? -cxy_norm : cxy_norm;
    trace_5 <= TRACE_BITS'(cxx_norm) + TRACE_BITS'(cyy_norm);
    qualified_5 <= count_ok_4 & ~long_total[LONG_BITS-1];
    negative_5 <= c_4[2][C_BITS-1];
    tau_5 <= tau_4;
  end

  // stage 6: halves of cxx cyy, cxy^2 and T^2, the squares as low {high, 0, low} + high high
  localparam int HALF_BITS = TRACE_BITS / 2;

  logic [SQUARE_BITS-1:0] determinant_6;
  logic [TRACE_BITS+HALF_BITS:0] trace_low_6;
  logic [TRACE_BITS-1:0] trace_high_6;
  logic qualified_6;
  logic negative_6;
  logic [7:0] tau_6;

  if (SPLIT) begin : g_square_split
    localparam int PRODUCT_BITS = NORM_BITS + HALF_BITS;
    localparam int LOW_BITS = TRACE_BITS + HALF_BITS + 1;

    pair_t product_pair [2];
    pair_t cross_low_pair;
    pair_t cross_high_pair;
    pair_t trace_low_pair;
    pair_t trace_high_pair;
    logic [PRODUCT_BITS-1:0] product_sum [2];
    logic [PRODUCT_BITS-1:0] product_carry [2];
    logic [LOW_BITS-1:0] cross_low_sum;
    logic [LOW_BITS-1:0] cross_low_carry;
    logic [TRACE_BITS-1:0] cross_high_sum;
    logic [TRACE_BITS-1:0] cross_high_carry;
    logic [LOW_BITS-1:0] trace_low_sum;
    logic [LOW_BITS-1:0] trace_low_carry;
    logic [TRACE_BITS-1:0] trace_high_sum;
    logic [TRACE_BITS-1:0] trace_high_carry;
    logic [8:0][WIDE-1:0] determinant_rows;
    pair_t determinant_pair;
    logic [SQUARE_BITS-1:0] determinant_sum;
    logic [SQUARE_BITS-1:0] determinant_carry;
    logic qualified_early;
    logic negative_early;
    logic [7:0] tau_early;

    assign product_pair[0] = multiply_pair(8'(cyy_5[HALF_BITS-1:0]), WIDE'(cxx_5));
    assign product_pair[1] = multiply_pair(8'(cyy_5[NORM_BITS-1:HALF_BITS]), WIDE'(cxx_5));
    assign cross_low_pair = multiply_pair(8'(cxy_magnitude_5[HALF_BITS-1:0]),
      WIDE'({cxy_magnitude_5[TRACE_BITS-1:HALF_BITS], 1'b0, cxy_magnitude_5[HALF_BITS-1:0]}));
    assign cross_high_pair = multiply_pair(8'(cxy_magnitude_5[TRACE_BITS-1:HALF_BITS]),
      WIDE'(cxy_magnitude_5[TRACE_BITS-1:HALF_BITS]));
    assign trace_low_pair = multiply_pair(8'(trace_5[HALF_BITS-1:0]),
      WIDE'({trace_5[TRACE_BITS-1:HALF_BITS], 1'b0, trace_5[HALF_BITS-1:0]}));
    assign trace_high_pair = multiply_pair(8'(trace_5[TRACE_BITS-1:HALF_BITS]), WIDE'(trace_5[TRACE_BITS-1:HALF_BITS]));

    // the pairs of D's four products go to one pair, so that stage 7 adds two rows: no row has a negative term,
    // so each word of a pair is at most its product and fits its width; the cross terms are negated as
    // complements plus 4
    assign determinant_rows[0] = WIDE'(product_sum[0]);
    assign determinant_rows[1] = WIDE'(product_carry[0]);
    assign determinant_rows[2] = WIDE'(product_sum[1]) << HALF_BITS;
    assign determinant_rows[3] = WIDE'(product_carry[1]) << HALF_BITS;
    assign determinant_rows[4] = ~WIDE'(cross_low_sum);
    assign determinant_rows[5] = ~WIDE'(cross_low_carry);
    assign determinant_rows[6] = ~(WIDE'(cross_high_sum) << TRACE_BITS);
    assign determinant_rows[7] = ~(WIDE'(cross_high_carry) << TRACE_BITS);
    assign determinant_rows[8] = WIDE'(4);
    assign determinant_pair = reduce9(determinant_rows);
    assign determinant_6 = determinant_sum + determinant_carry;

    always_ff @(posedge gated_clk) begin
      product_sum[0] <= product_pair[0][0][PRODUCT_BITS-1:0];
      product_carry[0] <= product_pair[0][1][PRODUCT_BITS-1:0];
      product_sum[1] <= product_pair[1][0][PRODUCT_BITS-1:0];
      product_carry[1] <= product_pair[1][1][PRODUCT_BITS-1:0];
      cross_low_sum <= cross_low_pair[0][LOW_BITS-1:0];
      cross_low_carry <= cross_low_pair[1][LOW_BITS-1:0];
      cross_high_sum <= cross_high_pair[0][TRACE_BITS-1:0];
      cross_high_carry <= cross_high_pair[1][TRACE_BITS-1:0];
      determinant_sum <= determinant_pair[0][SQUARE_BITS-1:0];
      determinant_carry <= determinant_pair[1][SQUARE_BITS-1:0];
      trace_low_sum <= trace_low_pair[0][LOW_BITS-1:0];
      trace_low_carry <= trace_low_pair[1][LOW_BITS-1:0];
      trace_low_6 <= trace_low_sum + trace_low_carry;
      trace_high_sum <= trace_high_pair[0][TRACE_BITS-1:0];
      trace_high_carry <= trace_high_pair[1][TRACE_BITS-1:0];
      trace_high_6 <= trace_high_sum + trace_high_carry;
      qualified_early <= qualified_5;
      qualified_6 <= qualified_early;
      negative_early <= negative_5;
      negative_6 <= negative_early;
      tau_early <= tau_5;
      tau_6 <= tau_early;
    end
  end else begin : g_square_whole
    logic [NORM_BITS+HALF_BITS-1:0] product_part_6 [2];
    logic [TRACE_BITS+HALF_BITS:0] cross_low_6;
    logic [TRACE_BITS-1:0] cross_high_6;

    assign determinant_6 = SQUARE_BITS'(product_part_6[0]) + (SQUARE_BITS'(product_part_6[1]) << HALF_BITS)
                         - SQUARE_BITS'(cross_low_6) - (SQUARE_BITS'(cross_high_6) << TRACE_BITS);

    always_ff @(posedge gated_clk) begin
      product_part_6[0] <= cxx_5 * cyy_5[HALF_BITS-1:0];
      product_part_6[1] <= cxx_5 * cyy_5[NORM_BITS-1:HALF_BITS];
      cross_low_6 <= cxy_magnitude_5[HALF_BITS-1:0]
                   * {cxy_magnitude_5[TRACE_BITS-1:HALF_BITS], 1'b0, cxy_magnitude_5[HALF_BITS-1:0]};
      cross_high_6 <= cxy_magnitude_5[TRACE_BITS-1:HALF_BITS] * cxy_magnitude_5[TRACE_BITS-1:HALF_BITS];
      trace_low_6 <= trace_5[HALF_BITS-1:0] * {trace_5[TRACE_BITS-1:HALF_BITS], 1'b0, trace_5[HALF_BITS-1:0]};
      trace_high_6 <= trace_5[TRACE_BITS-1:HALF_BITS] * trace_5[TRACE_BITS-1:HALF_BITS];
      qualified_6 <= qualified_5;
      negative_6 <= negative_5;
      tau_6 <= tau_5;
    end
  end

  // stage 7: D and T^2
  logic [SQUARE_BITS-1:0] determinant_7;
  logic [SQUARE_BITS-1:0] trace_square_7;
  logic qualified_7;
  logic negative_7;
  logic [7:0] tau_7;

  always_ff @(posedge gated_clk) begin
    determinant_7 <= determinant_6;
    trace_square_7 <= SQUARE_BITS'(trace_low_6) + (SQUARE_BITS'(trace_high_6) << TRACE_BITS);
    qualified_7 <= qualified_6;
    negative_7 <= negative_6;
    tau_7 <= tau_6;
  end

  // stage 8: TAU T^2 - 1024 D to carry-save form
  logic [MARGIN_BITS-1:0] margin_sum_8;
  logic [MARGIN_BITS-1:0] margin_carry_8;
  logic qualified_8;
  logic negative_8;
  pair_t margin_pair;

  always_comb begin
    logic [9:0][WIDE-1:0] rows;
    logic [8:0][WIDE-1:0] merged;
    for (int i = 0; i < 8; i++) begin
      rows[i] = tau_7[i] ? WIDE'(trace_square_7) << i : '0;
    end
    rows[8] = ~(WIDE'(signed'(determinant_7)) << 10);
    rows[9] = WIDE'(1);
    merged[8:7] = compress(rows[7], rows[8], rows[9]);
    merged[6:0] = rows[6:0];
    margin_pair = reduce9(merged);
  end

  always_ff @(posedge gated_clk) begin
    margin_sum_8 <= margin_pair[0][MARGIN_BITS-1:0];
    margin_carry_8 <= margin_pair[1][MARGIN_BITS-1:0];
    qualified_8 <= qualified_7;
    negative_8 <= negative_7;
  end

  // stage 9: collinearity and the result
  logic [MARGIN_BITS-1:0] margin_total;
  logic pass_9;
  logic negative_9;

  assign margin_total = margin_sum_8 + margin_carry_8;

  always_ff @(posedge gated_clk) begin
    pass_9 <= qualified_8 & ~margin_total[MARGIN_BITS-1];
    negative_9 <= negative_8;
  end

  // output stages above the pipeline's own
  logic [1:0] result [LAST:CLOSURE_LATENCY];

  assign result[LAST] = {pass_9, negative_9};

  for (genvar s = LAST + 1; s <= CLOSURE_LATENCY; s++) begin : g_extra
    always_ff @(posedge gated_clk) begin
      result[s] <= result[s-1];
    end
  end

  assign out_valid = valid[CLOSURE_LATENCY];
  assign out_pass = result[CLOSURE_LATENCY][1];
  assign out_cxy_negative = result[CLOSURE_LATENCY][0];
  assign out_side = side[CLOSURE_LATENCY];

  // the gate must be open for every test that enters; in_wake comes a cycle ahead of in_valid, so the check
  // starts on the second cycle out of reset, when the gate register holds a value of its own logic
  gate_open : assert property (@(posedge clk) disable iff (rst !== 1'b0) ##1 (~in_valid | gate_enable));
  latency_bound : assert property (@(posedge clk) EXTRA_STAGES >= 0);

endmodule
