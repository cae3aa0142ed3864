module track_pair
  import lsd_pkg::*;
  import track_pkg::*;
(
  input  logic [2:0] tolerance,

  // the pair: pixel 0 at column col, pixel 1 at col + 1
  input  beat_t beat,

  // left neighbour of pixel 0: pixel 1 of the previous pair, as decided last cycle
  input  logic left_tracked,
  input  logic [BIN_BITS-1:0] left_bin,
  input  logic [ENTRY_BITS-1:0] left_entry,
  input  logic [KEY_BITS-1:0] left_key,

  // upper row, columns col - 1 to col + 2, not yet carried through last cycle's merges
  input  upper_t upper [4],

  // merges of the previous pair
  input  merge_cast_t cast,

  // head of the free list
  input  logic [ENTRY_BITS-1:0] head0,
  input  logic [ENTRY_BITS-1:0] head1,
  input  logic [1:0] available,

  output pixel_result_t result0,
  output pixel_result_t result1,
  output merge_cast_t cast_out,
  output logic [1:0] take
);

  typedef struct packed {
    logic valid;
    logic [ENTRY_BITS-1:0] entry;
    logic [KEY_BITS-1:0] key;
  } candidate_t;

  // first two distinct aligned candidates in priority order; the older one survives
  function automatic pixel_result_t decide(input candidate_t c [4], input logic is_edge, input logic free_valid,
                                           input logic [ENTRY_BITS-1:0] free_entry, input logic [KEY_BITS-1:0] own_key);
    pixel_result_t r;
    logic have_a;
    logic have_b;
    candidate_t a;
    candidate_t b;
    have_a = 1'b0;
    have_b = 1'b0;
    a = '0;
    b = '0;
    for (int i = 0; i < 4; i++) begin
      if (c[i].valid && !have_a) begin
        a = c[i];
        have_a = 1'b1;
      end else if (c[i].valid && !have_b && c[i].entry != a.entry) begin
        b = c[i];
        have_b = 1'b1;
      end
    end
    r = '0;
    if (is_edge) begin
      if (!have_a) begin
        r.tracked = free_valid;
        r.opened = free_valid;
        r.entry = free_entry;
        r.key = own_key;
      end else if (!have_b) begin
        r.tracked = 1'b1;
        r.entry = a.entry;
        r.key = a.key;
      end else begin
        r.tracked = 1'b1;
        r.merged = 1'b1;
        if (b.key < a.key) begin
          r.entry = b.entry;
          r.key = b.key;
          r.absorbed = a.entry;
        end else begin
          r.entry = a.entry;
          r.key = a.key;
          r.absorbed = b.entry;
        end
      end
    end
    return r;
  endfunction

  logic [BIN_BITS-1:0] bin0;
  logic [BIN_BITS-1:0] bin1;
  logic [3:0] present;
  upper_t fresh [4];
  upper_t after0 [4];
  candidate_t candidates0 [4];
  candidate_t candidates1 [4];
  logic second_free;
  logic [ENTRY_BITS-1:0] second_entry;

  assign bin0 = beat.pixel_bins[BIN_BITS-1:0];
  assign bin1 = beat.pixel_bins[2*BIN_BITS-1:BIN_BITS];

  // upper columns that lie inside the owned columns
  assign present = {!beat.row_last, 1'b1, 1'b1, beat.col != '0};

  always_comb begin
    // uppers as after the previous pair's merges
    for (int j = 0; j < 4; j++) begin
      fresh[j] = upper[j];
      fresh[j].tracked = upper[j].tracked && present[j];
      fresh[j].entry = follow_entry(upper[j].entry, cast);
      fresh[j].key = follow_key(upper[j].entry, upper[j].key, cast);
    end

    // pixel 0: left, upper, upper-left, upper-right
    candidates0[0].valid = beat.col != '0 && left_tracked && aligned(bin0, left_bin, tolerance);
    candidates0[0].entry = left_entry;
    candidates0[0].key = left_key;
    candidates0[1].valid = fresh[1].tracked && aligned(bin0, fresh[1].bin, tolerance);
    candidates0[1].entry = fresh[1].entry;
    candidates0[1].key = fresh[1].key;
    candidates0[2].valid = fresh[0].tracked && aligned(bin0, fresh[0].bin, tolerance);
    candidates0[2].entry = fresh[0].entry;
    candidates0[2].key = fresh[0].key;
    candidates0[3].valid = fresh[2].tracked && aligned(bin0, fresh[2].bin, tolerance);
    candidates0[3].entry = fresh[2].entry;
    candidates0[3].key = fresh[2].key;
    result0 = decide(candidates0, beat.edges[0], available != 2'd0, head0, {beat.row, beat.col});

    // uppers as after pixel 0's merge
    for (int j = 0; j < 4; j++) begin
      after0[j] = fresh[j];
      if (result0.merged && fresh[j].entry == result0.absorbed) begin
        after0[j].entry = result0.entry;
        after0[j].key = result0.key;
      end
    end

    // pixel 1: pixel 0, upper, upper-left, upper-right
    candidates1[0].valid = result0.tracked && aligned(bin1, bin0, tolerance);
    candidates1[0].entry = result0.entry;
    candidates1[0].key = result0.key;
    candidates1[1].valid = after0[2].tracked && aligned(bin1, after0[2].bin, tolerance);
    candidates1[1].entry = after0[2].entry;
    candidates1[1].key = after0[2].key;
    candidates1[2].valid = after0[1].tracked && aligned(bin1, after0[1].bin, tolerance);
    candidates1[2].entry = after0[1].entry;
    candidates1[2].key = after0[1].key;
    candidates1[3].valid = after0[3].tracked && aligned(bin1, after0[3].bin, tolerance);
    candidates1[3].entry = after0[3].entry;
    candidates1[3].key = after0[3].key;
    second_free = result0.opened ? available == 2'd2 : available != 2'd0;
    second_entry = result0.opened ? head1 : head0;
    result1 = decide(candidates1, beat.edges[1], second_free, second_entry, {beat.row, beat.col + 10'd1});

    // merges seen by the next pair: the survivor of pixel 0 may itself be absorbed by pixel 1
    cast_out.valid0 = result0.merged;
    cast_out.absorbed0 = result0.absorbed;
    cast_out.target0 = result0.entry;
    cast_out.key0 = result0.key;
    if (result1.merged && result1.absorbed == result0.entry) begin
      cast_out.target0 = result1.entry;
      cast_out.key0 = result1.key;
    end
    cast_out.valid1 = result1.merged;
    cast_out.absorbed1 = result1.absorbed;
    cast_out.target1 = result1.entry;
    cast_out.key1 = result1.key;

    take = 2'(result0.opened) + 2'(result1.opened);
  end

endmodule
