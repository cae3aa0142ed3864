module track_pair
  import lsd_pkg::*;
  import track_pkg::*;
(
  input  logic [2:0] tolerance,

  // the pair: pixel 0 at column col, pixel 1 at col + 1
  input  beat_t beat,

  // pixel 0 aligned with its left neighbour and with upper columns col - 1, col and col + 1
  input  logic [3:0] near0,

  // left neighbour of pixel 0: pixel 1 of the previous pair, as decided last cycle
  input  logic left_tracked,
  input  logic [ENTRY_BITS-1:0] left_entry,
  input  logic left_fresh,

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

  // Slots: 0 is the left neighbour, 1 to 4 the upper columns col - 1 to col + 2. Every equality and rank
  // relation between slots is formed in parallel from the registers, with last cycle's merges folded in;
  // both pixels then only select on these bits, so no entry compare follows a decision.
  localparam int SLOTS = 5;

  logic [BIN_BITS-1:0] bin0;
  logic [BIN_BITS-1:0] bin1;
  logic [ENTRY_BITS-1:0] entry [SLOTS];
  logic [KEY_BITS-1:0] key [SLOTS];
  logic [SLOTS-1:0] hit0;
  logic [SLOTS-1:0] hit1;
  logic [ENTRY_BITS-1:0] fixed_entry [SLOTS];
  logic fixed_fresh [SLOTS];
  logic [KEY_BITS-1:0] target_key0;
  logic [KEY_BITS-1:0] target_key1;

  assign bin0 = beat.pixel_bins[BIN_BITS-1:0];
  assign bin1 = beat.pixel_bins[2*BIN_BITS-1:BIN_BITS];

  // carried through last cycle's merges; the left neighbour is already current. An upper entry was opened in
  // an earlier row, and a merge with an older survivor keeps it so.
  always_comb begin
    entry[0] = left_entry;
    key[0] = {left_fresh, left_entry};
    hit0[0] = 1'b0;
    hit1[0] = 1'b0;
    for (int s = 1; s < SLOTS; s++) begin
      entry[s] = upper[s - 1].entry;
      key[s] = {1'b0, upper[s - 1].entry};
      hit0[s] = cast.valid0 && upper[s - 1].entry == cast.absorbed0;
      hit1[s] = cast.valid1 && upper[s - 1].entry == cast.absorbed1;
    end
    for (int s = 0; s < SLOTS; s++) begin
      fixed_entry[s] = hit0[s] ? cast.target0 : (hit1[s] ? cast.target1 : entry[s]);
      fixed_fresh[s] = hit0[s] ? cast.fresh0 : (hit1[s] ? cast.fresh1 : key[s][ENTRY_BITS]);
    end
  end

  // pairwise relations: same entry, and survivor order (smaller key) for distinct entries
  logic same [SLOTS][SLOTS];
  logic ahead [SLOTS][SLOTS];
  logic target_same;
  logic target_ahead;
  logic [SLOTS-1:0] same_target0;
  logic [SLOTS-1:0] same_target1;
  logic [SLOTS-1:0] ahead_target0;
  logic [SLOTS-1:0] ahead_target1;

  always_comb begin
    target_same = cast.target0 == cast.target1;
    target_key0 = {cast.fresh0, cast.target0};
    target_key1 = {cast.fresh1, cast.target1};
    target_ahead = target_key0 < target_key1;
    for (int s = 0; s < SLOTS; s++) begin
      same_target0[s] = entry[s] == cast.target0;
      same_target1[s] = entry[s] == cast.target1;
      ahead_target0[s] = key[s] < target_key0;
      ahead_target1[s] = key[s] < target_key1;
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int r = 0; r < SLOTS; r++) begin
        same[s][r] = 1'b1;
        ahead[s][r] = 1'b0;
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int r = s + 1; r < SLOTS; r++) begin
        logic lower;
        case ({hit0[s], hit1[s], hit0[r], hit1[r]})
          4'b0000: begin
            same[s][r] = entry[s] == entry[r];
            lower = key[s] < key[r];
          end
          4'b0010: begin
            same[s][r] = same_target0[s];
            lower = ahead_target0[s];
          end
          4'b0001: begin
            same[s][r] = same_target1[s];
            lower = ahead_target1[s];
          end
          4'b1000: begin
            same[s][r] = same_target0[r];
            lower = !ahead_target0[r];
          end
          4'b0100: begin
            same[s][r] = same_target1[r];
            lower = !ahead_target1[r];
          end
          4'b1001: begin
            same[s][r] = target_same;
            lower = target_ahead;
          end
          4'b0110: begin
            same[s][r] = target_same;
            lower = !target_ahead;
          end
          default: begin
            same[s][r] = 1'b1;
            lower = 1'b0;
          end
        endcase
        same[r][s] = same[s][r];
        ahead[s][r] = lower;
        ahead[r][s] = !lower;
      end
    end
  end

  // candidates in priority order: left, upper, upper-left, upper-right
  localparam int P0_LEFT = 0;
  localparam int P0_UP = 2;
  localparam int P0_UP_LEFT = 1;
  localparam int P0_UP_RIGHT = 3;
  localparam int P1_UP = 3;
  localparam int P1_UP_LEFT = 2;
  localparam int P1_UP_RIGHT = 4;

  logic [3:0] valid0;
  logic [3:0] first0;
  logic [3:0] second0;
  logic [3:0] in_first0;
  logic [3:0] distinct0;
  logic have_first0;
  logic have_second0;
  logic first_ahead0;
  logic track0;
  logic open0;
  logic merge0;
  int slot0 [4];

  assign slot0[0] = P0_LEFT;
  assign slot0[1] = P0_UP;
  assign slot0[2] = P0_UP_LEFT;
  assign slot0[3] = P0_UP_RIGHT;

  always_comb begin
    valid0[0] = beat.col != '0 && left_tracked && near0[0];
    valid0[1] = upper[1].tracked && near0[2];
    valid0[2] = beat.col != '0 && upper[0].tracked && near0[1];
    valid0[3] = upper[2].tracked && near0[3];
    first0 = '0;
    for (int i = 0; i < 4; i++) begin
      first0[i] = valid0[i];
      for (int j = 0; j < i; j++) begin
        if (valid0[j]) begin
          first0[i] = 1'b0;
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      in_first0[i] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (first0[j] && same[slot0[j]][slot0[i]]) begin
          in_first0[i] = 1'b1;
        end
      end
      distinct0[i] = valid0[i] && !in_first0[i];
    end
    second0 = '0;
    for (int i = 0; i < 4; i++) begin
      second0[i] = distinct0[i];
      for (int j = 0; j < i; j++) begin
        if (distinct0[j]) begin
          second0[i] = 1'b0;
        end
      end
    end
    have_first0 = valid0 != '0;
    have_second0 = distinct0 != '0;
    first_ahead0 = 1'b0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (first0[i] && second0[j] && ahead[slot0[i]][slot0[j]]) begin
          first_ahead0 = 1'b1;
        end
      end
    end
    track0 = beat.edges[0] && (have_first0 || available != 2'd0);
    open0 = beat.edges[0] && !have_first0 && available != 2'd0;
    merge0 = beat.edges[0] && have_second0;
  end

  // class of pixel 0 seen from every slot: in the first or second entry it took
  logic [SLOTS-1:0] with_first0;
  logic [SLOTS-1:0] with_second0;
  logic [SLOTS-1:0] with_pixel0;
  logic [SLOTS-1:0] first0_ahead;
  logic [SLOTS-1:0] second0_ahead;
  logic [SLOTS-1:0] pixel0_ahead;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      with_first0[s] = 1'b0;
      with_second0[s] = 1'b0;
      first0_ahead[s] = 1'b0;
      second0_ahead[s] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (first0[j] && same[slot0[j]][s]) begin
          with_first0[s] = 1'b1;
        end
        if (second0[j] && same[slot0[j]][s]) begin
          with_second0[s] = 1'b1;
        end
        if (first0[j] && ahead[slot0[j]][s]) begin
          first0_ahead[s] = 1'b1;
        end
        if (second0[j] && ahead[slot0[j]][s]) begin
          second0_ahead[s] = 1'b1;
        end
      end
      with_pixel0[s] = beat.edges[0] && have_first0 && (with_first0[s] || (merge0 && with_second0[s]));
      // the merged entry ranks as the first of the two
      pixel0_ahead[s] = beat.edges[0] && have_first0 && (first0_ahead[s] || (merge0 && second0_ahead[s]));
    end
  end

  // pixel 1: candidates pixel 0, upper, upper-left, upper-right; slot 0 here stands for pixel 0
  logic [3:0] valid1;
  logic same1 [4][4];
  logic ahead1 [4][4];
  int slot1 [4];

  assign slot1[0] = 0;
  assign slot1[1] = P1_UP;
  assign slot1[2] = P1_UP_LEFT;
  assign slot1[3] = P1_UP_RIGHT;

  always_comb begin
    valid1[0] = beat.edges[1] && track0 && aligned(bin1, bin0, tolerance);
    valid1[1] = upper[2].tracked && aligned(bin1, upper[2].bin, tolerance);
    valid1[2] = upper[1].tracked && aligned(bin1, upper[1].bin, tolerance);
    valid1[3] = !beat.row_last && upper[3].tracked && aligned(bin1, upper[3].bin, tolerance);
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        same1[i][j] = 1'b1;
        ahead1[i][j] = 1'b0;
      end
    end
    for (int j = 1; j < 4; j++) begin
      same1[0][j] = with_pixel0[slot1[j]];
      same1[j][0] = with_pixel0[slot1[j]];
      ahead1[0][j] = pixel0_ahead[slot1[j]];
      ahead1[j][0] = !pixel0_ahead[slot1[j]];
    end
    for (int i = 1; i < 4; i++) begin
      for (int j = 1; j < 4; j++) begin
        if (i != j) begin
          logic merged_i;
          logic merged_j;
          merged_i = merge0 && (with_first0[slot1[i]] || with_second0[slot1[i]]);
          merged_j = merge0 && (with_first0[slot1[j]] || with_second0[slot1[j]]);
          same1[i][j] = same[slot1[i]][slot1[j]] || (merged_i && merged_j);
          if (merged_i) begin
            ahead1[i][j] = first0_ahead[slot1[j]] || second0_ahead[slot1[j]];
          end else if (merged_j) begin
            ahead1[i][j] = !(first0_ahead[slot1[i]] || second0_ahead[slot1[i]]);
          end else begin
            ahead1[i][j] = ahead[slot1[i]][slot1[j]];
          end
        end
      end
    end
  end

  logic [3:0] first1;
  logic [3:0] second1;
  logic [3:0] distinct1;
  logic have_first1;
  logic have_second1;
  logic first_ahead1;
  logic free1;
  logic open1;
  logic merge1;

  always_comb begin
    first1 = '0;
    for (int i = 0; i < 4; i++) begin
      first1[i] = valid1[i];
      for (int j = 0; j < i; j++) begin
        if (valid1[j]) begin
          first1[i] = 1'b0;
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      logic joined;
      joined = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (first1[j] && same1[j][i]) begin
          joined = 1'b1;
        end
      end
      distinct1[i] = valid1[i] && !joined;
    end
    second1 = '0;
    for (int i = 0; i < 4; i++) begin
      second1[i] = distinct1[i];
      for (int j = 0; j < i; j++) begin
        if (distinct1[j]) begin
          second1[i] = 1'b0;
        end
      end
    end
    have_first1 = valid1 != '0;
    have_second1 = distinct1 != '0;
    first_ahead1 = 1'b0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (first1[i] && second1[j] && ahead1[i][j]) begin
          first_ahead1 = 1'b1;
        end
      end
    end
    free1 = open0 ? available == 2'd2 : available != 2'd0;
    open1 = beat.edges[1] && !have_first1 && free1;
    merge1 = beat.edges[1] && have_second1;
  end

  // entry numbers of the outcomes, by one-hot selection
  logic [3:0] keep0;
  logic [3:0] drop0;
  logic [3:0] keep1;
  logic [3:0] drop1;
  logic [ENTRY_BITS-1:0] cand_entry1 [4];
  logic cand_fresh1 [4];
  logic absorbs_pixel0;

  always_comb begin
    keep0 = (merge0 && !first_ahead0) ? second0 : (beat.edges[0] ? first0 : '0);
    drop0 = first_ahead0 ? second0 : first0;
    result0 = '0;
    result0.tracked = track0;
    result0.opened = open0;
    result0.merged = merge0;
    if (open0) begin
      result0.entry = head0;
      result0.fresh = 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      if (keep0[i]) begin
        result0.entry = result0.entry | fixed_entry[slot0[i]];
        result0.fresh = result0.fresh | fixed_fresh[slot0[i]];
      end
      if (drop0[i]) begin
        result0.absorbed = result0.absorbed | fixed_entry[slot0[i]];
      end
    end
    if (!merge0) begin
      result0.absorbed = '0;
    end

    cand_entry1[0] = result0.entry;
    cand_fresh1[0] = result0.fresh;
    for (int i = 1; i < 4; i++) begin
      if (merge0 && (with_first0[slot1[i]] || with_second0[slot1[i]])) begin
        cand_entry1[i] = result0.entry;
        cand_fresh1[i] = result0.fresh;
      end else begin
        cand_entry1[i] = fixed_entry[slot1[i]];
        cand_fresh1[i] = fixed_fresh[slot1[i]];
      end
    end
    keep1 = (merge1 && !first_ahead1) ? second1 : (beat.edges[1] ? first1 : '0);
    drop1 = first_ahead1 ? second1 : first1;
    result1 = '0;
    result1.tracked = beat.edges[1] && (have_first1 || free1);
    result1.opened = open1;
    result1.merged = merge1;
    if (open1) begin
      result1.entry = open0 ? head1 : head0;
      result1.fresh = 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      if (keep1[i]) begin
        result1.entry = result1.entry | cand_entry1[i];
        result1.fresh = result1.fresh | cand_fresh1[i];
      end
      if (drop1[i]) begin
        result1.absorbed = result1.absorbed | cand_entry1[i];
      end
    end
    if (!merge1) begin
      result1.absorbed = '0;
    end

    // pixel 1 absorbs the entry that pixel 0 kept: pixel 0 itself, or an upper now in its entry
    absorbs_pixel0 = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (merge1 && drop1[i] && (i == 0 || with_pixel0[slot1[i]])) begin
        absorbs_pixel0 = 1'b1;
      end
    end
    cast_out.valid0 = merge0;
    cast_out.absorbed0 = result0.absorbed;
    cast_out.target0 = absorbs_pixel0 ? result1.entry : result0.entry;
    cast_out.fresh0 = absorbs_pixel0 ? result1.fresh : result0.fresh;
    cast_out.valid1 = merge1;
    cast_out.absorbed1 = result1.absorbed;
    cast_out.target1 = result1.entry;
    cast_out.fresh1 = result1.fresh;

    take = 2'(open0) + 2'(open1);
  end

endmodule
