module frag_merge
  import lsd_pkg::*;
#(
  // bits above the short-frame flag of a segment record are 0
  parameter int RECORD_BITS = 81
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // frame configuration
  input  logic frame_begin,
  input  logic [9:0] owned,
  input  logic [2:0] tolerance,
  input  logic [7:0] tau,
  input  logic [COUNT_BITS-1:0] nmin,
  input  logic [9:0] lmin,
  input  logic [TAG_BITS-1:0] tag,

  // records in row order
  input  logic rec_valid,
  input  logic [127:0] rec_data,
  input  logic rec_last,
  input  logic [2:0] rec_stripe,
  output logic rec_ready,

  // results in output order
  output logic res_valid,
  output logic res_pass,
  output logic res_marker,
  output logic res_short,
  output logic [RECORD_BITS-1:0] res_record,
  input  logic res_ready,

  output logic store_overflow,
  output logic table_overflow
);

  localparam int GROUPS = 32;
  localparam int PIECES = 64;
  localparam int SLOTS = 8;
  localparam int GROUP_BITS = 5;
  localparam int PIECE_BITS = 6;
  localparam int SLOT_BITS = 3;
  localparam int KEY_BITS = 3 + ENTRY_BITS;
  localparam int STAMP_BITS = ROW_BITS + ENTRY_BITS;
  localparam int BOUNDARIES = STRIPES - 1;

  typedef enum logic [4:0] {
    MERGE_IDLE,
    MERGE_CLEAR,
    MERGE_FRAG_BEAT,
    MERGE_FRAG_MULTIPLY,
    MERGE_FRAG_SUM,
    MERGE_FRAG_ACT,
    MERGE_RENAME_LOOK,
    MERGE_RENAME_ACT,
    MERGE_LINK_SELECT,
    MERGE_LINK_LOOK,
    MERGE_LINK_ACT,
    MERGE_LINK_DONE,
    MERGE_JOIN_WAIT,
    MERGE_JOIN_LOAD,
    MERGE_ACC_WAIT,
    MERGE_ACC_WRITE,
    MERGE_GROUP_SELECT,
    MERGE_GROUP_WAIT,
    MERGE_GROUP_ISSUE,
    MERGE_MARKER
  } merge_state_t;

  // closed sums of a group or of one converted piece; the first closed piece is the least (row, stripe, entry)
  typedef struct packed {
    logic has_closed;
    logic [STAMP_BITS-1:0] stamp;
    logic [BIN_BITS-1:0] bin;
    logic [2:0] stripe;
    logic [COUNT_BITS-1:0] count;
    logic [XF_BITS-1:0] xmin;
    logic [XF_BITS-1:0] xmax;
    logic [XF_BITS-1:0] ymin;
    logic [XF_BITS-1:0] ymax;
    logic [FSX_BITS-1:0] sx;
    logic [FSY_BITS-1:0] sy;
    logic [FSXX_BITS-1:0] sxx;
    logic [FSXY_BITS-1:0] sxy;
    logic [FSYY_BITS-1:0] syy;
  } closed_sums_t;

  // one output candidate, waiting for its closure result
  typedef struct packed {
    logic marker;
    logic test;
    logic merged;
    logic short_frame;
    logic [2:0] stripe;
    logic [BIN_BITS-1:0] bin;
    logic [COUNT_BITS-1:0] count;
    logic [XF_BITS-1:0] xa;
    logic [XF_BITS-1:0] ya;
    logic [XF_BITS-1:0] xb;
    logic [XF_BITS-1:0] yb;
  } slot_t;

  typedef struct packed {
    logic tracked;
    logic [BIN_BITS-1:0] bin;
    logic [ENTRY_BITS-1:0] entry;
  } contact_t;

  merge_state_t state;
  merge_state_t return_state;

  // the states that write the pending store, decoded one cycle ahead for the wide write enables
  logic at_clear;
  logic at_frag_beat;
  logic at_frag_act;
  logic at_rename_act;
  logic at_link_act;
  logic at_join_load;
  logic at_group_issue;

  // record fields
  logic [2:0] kind;
  logic [2:0] stripe;

  // boundary contacts of the current and the previous row, first and last owned column of each stripe; eight
  // entries, so that no index of three bits runs past the end
  contact_t current_first [8];
  contact_t current_last [8];
  contact_t previous_first [8];
  contact_t previous_last [8];

  // pending store: open pieces
  logic [PIECES-1:0] piece_valid;
  logic [KEY_BITS-1:0] piece_key [PIECES];
  logic [GROUP_BITS-1:0] piece_group [PIECES];

  // pending store: groups, their closed sums in one word each of the store SRAM
  logic [GROUPS-1:0] group_valid;
  logic group_open;
  logic store_read;
  logic store_write;
  logic [GROUP_BITS-1:0] store_address;
  closed_sums_t store_write_word;
  closed_sums_t store_read_word;

  // lookups, registered every cycle from the key registers
  logic [KEY_BITS-1:0] key_a;
  logic [KEY_BITS-1:0] key_b;
  logic hit_a;
  logic hit_b;
  logic [PIECE_BITS-1:0] index_a;
  logic [GROUP_BITS-1:0] group_a;
  logic [GROUP_BITS-1:0] group_b;
  logic others_a;
  logic [PIECE_BITS-1:0] free_piece_low;
  logic [PIECE_BITS-1:0] free_piece_high;
  logic piece_one_free;
  logic piece_two_free;
  logic [GROUP_BITS-1:0] free_group;
  logic group_one_free;
  logic [GROUP_BITS-1:0] read_group;
  closed_sums_t read_sums;

  // group join and accumulation
  logic [GROUP_BITS-1:0] join_low;
  logic [GROUP_BITS-1:0] join_high;
  logic [PIECES-1:0] join_pieces;
  logic [GROUP_BITS-1:0] acc_group;
  logic acc_complete;
  closed_sums_t operand;
  closed_sums_t acc_result;
  logic [ROW_BITS-1:0] frag_row;

  // completed groups of the row, in completion order
  logic [GROUP_BITS-1:0] done_list [GROUPS];
  logic [GROUP_BITS-1:0] done_head;
  logic [GROUP_BITS-1:0] done_tail;
  logic [GROUP_BITS:0] done_count;
  logic row_frame_end;
  logic row_short;

  // links of the row
  logic [2:0] link_boundary;
  logic [1:0] link_type;
  contact_t link_left;
  contact_t link_right;
  logic link_aligned;
  logic link_last;

  // fragment record and its conversion to frame coordinates
  logic [COL_BITS-1:0] frag_xmin;
  logic [COL_BITS-1:0] frag_xmax;
  logic [ROW_BITS-1:0] frag_ymin;
  logic [ROW_BITS-1:0] frag_ymax;
  logic [COUNT_BITS-1:0] frag_count;
  logic [BIN_BITS-1:0] frag_bin;
  logic [SX_BITS-1:0] frag_sx;
  logic [SY_BITS-1:0] frag_sy;
  logic [SXX_BITS-1:0] frag_sxx;
  logic [SXY_BITS-1:0] frag_sxy;
  logic [SYY_BITS-1:0] frag_syy;
  logic [12:0] offset;
  logic [3:0] multiply_step;
  logic [25:0] offset_square;
  logic [FSX_BITS-1:0] frame_sx;
  logic [FSXX_BITS-1:0] frame_sxx_part;
  logic [FSXY_BITS-1:0] frame_sxy;
  logic [37:0] count_offset_square;

  // shared multiplier, four stages
  logic [25:0] multiply_a;
  logic [13:0] multiply_b;
  logic [25:0] multiply_a_reg;
  logic [13:0] multiply_b_reg;
  logic [6:0][27:0] partial;
  logic [37:0] product_sum;
  logic [37:0] product_carry;
  logic [37:0] product;

  // closure issue and result slots
  logic issue_valid;
  logic [COUNT_BITS-1:0] issue_count;
  logic [FSX_BITS-1:0] issue_sx;
  logic [FSY_BITS-1:0] issue_sy;
  logic [FSXX_BITS-1:0] issue_sxx;
  logic [FSXY_BITS-1:0] issue_sxy;
  logic [FSYY_BITS-1:0] issue_syy;
  logic [SLOT_BITS-1:0] issue_slot;
  slot_t slot_store [SLOTS];
  logic [SLOTS-1:0] slot_done;
  logic [SLOTS-1:0] slot_pass;
  logic [SLOTS-1:0] slot_negative;
  logic [SLOT_BITS:0] slot_write;
  logic [SLOT_BITS:0] slot_read;
  logic slot_free;
  logic slot_allocate;
  slot_t slot_in;
  logic closure_valid;
  logic closure_pass;
  logic closure_negative;
  logic [SLOT_BITS-1:0] closure_slot;
  slot_t slot_head;
  logic slot_head_done;

  // clock gate of the pending store
  logic store_clock;
  logic store_enable;

  function automatic logic [3:0] bin_distance(input logic [3:0] first, input logic [3:0] second);
    logic [3:0] difference;
    difference = first - second;
    bin_distance = difference[3] ? 4'd0 - difference : difference;
  endfunction

  // the seven shifted partial products reduced to a sum and a carry word, modulo 2^38
  function automatic logic [75:0] carry_save(input logic [6:0][27:0] parts);
    logic [6:0][37:0] row;
    logic [37:0] sum_a;
    logic [37:0] carry_a;
    logic [37:0] sum_b;
    logic [37:0] carry_b;
    logic [37:0] sum_c;
    logic [37:0] carry_c;
    logic [37:0] sum_d;
    logic [37:0] carry_d;
    logic [37:0] sum_e;
    logic [37:0] carry_e;
    for (int k = 0; k < 7; k++) begin
      row[k] = {10'd0, parts[k]} << (2 * k);
    end
    sum_a = row[0] ^ row[1] ^ row[2];
    carry_a = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    sum_b = row[3] ^ row[4] ^ row[5];
    carry_b = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
    sum_c = sum_a ^ carry_a ^ sum_b;
    carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
    sum_d = carry_b ^ row[6] ^ sum_c;
    carry_d = ((carry_b & row[6]) | (carry_b & sum_c) | (row[6] & sum_c)) << 1;
    sum_e = carry_c ^ sum_d ^ carry_d;
    carry_e = ((carry_c & sum_d) | (carry_c & carry_d) | (sum_d & carry_d)) << 1;
    carry_save = {sum_e, carry_e};
  endfunction

  // a group without a closed piece holds no sums, so a new group's word needs only its flag cleared
  function automatic closed_sums_t combine(input closed_sums_t current, input closed_sums_t added);
    closed_sums_t result;
    logic [COUNT_BITS:0] count_sum;
    count_sum = {1'b0, current.count} + {1'b0, added.count};
    result.has_closed = 1'b1;
    result.count = count_sum > (COUNT_BITS + 1)'(COUNT_MAX) ? COUNT_BITS'(COUNT_MAX) : count_sum[COUNT_BITS-1:0];
    result.sx = current.sx + added.sx;
    result.sy = current.sy + added.sy;
    result.sxx = current.sxx + added.sxx;
    result.sxy = current.sxy + added.sxy;
    result.syy = current.syy + added.syy;
    result.xmin = added.xmin < current.xmin ? added.xmin : current.xmin;
    result.xmax = added.xmax > current.xmax ? added.xmax : current.xmax;
    result.ymin = added.ymin < current.ymin ? added.ymin : current.ymin;
    result.ymax = added.ymax > current.ymax ? added.ymax : current.ymax;
    result.stamp = current.stamp;
    result.bin = current.bin;
    result.stripe = current.stripe;
    if ({added.stamp[STAMP_BITS-1:ENTRY_BITS], added.stripe, added.stamp[ENTRY_BITS-1:0]}
        < {current.stamp[STAMP_BITS-1:ENTRY_BITS], current.stripe, current.stamp[ENTRY_BITS-1:0]}) begin
      result.stamp = added.stamp;
      result.bin = added.bin;
      result.stripe = added.stripe;
    end
    if (!added.has_closed) begin
      result = current;
    end else if (!current.has_closed) begin
      result = added;
    end
    combine = result;
  endfunction

  assign kind = rec_data[127:125];

  // the pending store runs only while a record is being worked on: the enable is high in every cycle whose state
  // is not idle, and the store is written in no idle cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      store_enable <= 1'b1;
    end else begin
      store_enable <= (state != MERGE_IDLE) || frame_begin || rec_valid;
    end
  end

  lsd_clock_gate u_store_gate (
    .clk(clk),
    .enable(store_enable),
    .scan_en(scan_en),
    .gated_clk(store_clock)
  );

  // lookups
  always_ff @(posedge store_clock) begin
    logic found_a;
    logic found_b;
    logic [PIECE_BITS-1:0] position_a;
    logic [GROUP_BITS-1:0] owner_a;
    logic [GROUP_BITS-1:0] owner_b;
    logic other;
    found_a = 1'b0;
    found_b = 1'b0;
    position_a = '0;
    owner_a = '0;
    owner_b = '0;
    other = 1'b0;
    for (int i = 0; i < PIECES; i++) begin
      if (piece_valid[i] && piece_key[i] == key_a) begin
        found_a = 1'b1;
        position_a = position_a | PIECE_BITS'(i);
        owner_a = owner_a | piece_group[i];
      end
      if (piece_valid[i] && piece_key[i] == key_b) begin
        found_b = 1'b1;
        owner_b = owner_b | piece_group[i];
      end
      if (piece_valid[i] && piece_group[i] == group_a && PIECE_BITS'(i) != index_a) begin
        other = 1'b1;
      end
    end
    hit_a <= found_a;
    hit_b <= found_b;
    index_a <= position_a;
    group_a <= owner_a;
    group_b <= owner_b;
    others_a <= other;
  end

  // free pieces and the lowest free group
  always_ff @(posedge store_clock) begin
    logic [PIECE_BITS-1:0] low;
    logic [PIECE_BITS-1:0] high;
    logic [GROUP_BITS-1:0] group_low;
    low = '0;
    high = '0;
    group_low = '0;
    for (int i = PIECES - 1; i >= 0; i--) begin
      if (!piece_valid[i]) begin
        low = PIECE_BITS'(i);
      end
    end
    for (int i = 0; i < PIECES; i++) begin
      if (!piece_valid[i]) begin
        high = PIECE_BITS'(i);
      end
    end
    for (int i = GROUPS - 1; i >= 0; i--) begin
      if (!group_valid[i]) begin
        group_low = GROUP_BITS'(i);
      end
    end
    free_piece_low <= low;
    free_piece_high <= high;
    piece_one_free <= piece_valid != '1;
    piece_two_free <= (piece_valid != '1) && (low != high);
    free_group <= group_low;
    group_one_free <= group_valid != '1;
  end

  // store SRAM: a group is read in the cycle its number is chosen and its word is registered in the next
  always_comb begin
    store_read = 1'b0;
    store_address = acc_group;
    case (state)
      MERGE_LINK_ACT: begin
        store_read = hit_a && hit_b && (group_a != group_b);
        store_address = group_open ? free_group : (group_a < group_b ? group_b : group_a);
      end
      MERGE_FRAG_ACT: begin
        store_read = hit_a;
        store_address = group_a;
      end
      MERGE_RENAME_ACT: begin
        store_read = hit_a && hit_b && (group_a != group_b);
        store_address = group_a < group_b ? group_b : group_a;
      end
      MERGE_JOIN_LOAD: begin
        store_read = 1'b1;
        store_address = join_low;
      end
      MERGE_GROUP_SELECT: begin
        store_read = 1'b1;
        store_address = done_list[done_head];
      end
      default: begin
      end
    endcase
  end

  // a new group is written as a word without closed sums
  assign group_open = state == MERGE_LINK_ACT && !hit_a && !hit_b && piece_two_free && group_one_free;
  assign acc_result = combine(read_sums, operand);
  assign store_write = state == MERGE_ACC_WRITE || group_open;
  assign store_write_word = group_open ? '0 : acc_result;

  lsd_sram_64x256 u_store (
    .clk(clk),
    .enable(store_read || store_write),
    .write(store_write),
    .address({1'b0, store_address}),
    .write_data(store_write_word),
    .read_data(store_read_word)
  );

  always_ff @(posedge store_clock) begin
    if (state == MERGE_ACC_WAIT || state == MERGE_JOIN_WAIT || state == MERGE_GROUP_WAIT) begin
      read_sums <= store_read_word;
    end
  end

  // links in order: L(y) with R(y), L(y) with R(y-1), L(y-1) with R(y)
  always_comb begin
    link_left = current_last[link_boundary];
    link_right = current_first[link_boundary + 3'd1];
    if (link_type == 2'd1) begin
      link_right = previous_first[link_boundary + 3'd1];
    end else if (link_type == 2'd2) begin
      link_left = previous_last[link_boundary];
    end
  end

  assign link_aligned = link_left.tracked && link_right.tracked
                        && (bin_distance(link_left.bin, link_right.bin) <= {1'b0, tolerance});
  assign link_last = (link_boundary == 3'(BOUNDARIES - 1)) && (link_type == 2'd2);

  // multiplier operands: X^2, n X, Sx X, Sy X, then n X^2
  always_comb begin
    multiply_a = {13'd0, offset};
    multiply_b = {1'b0, offset};
    case (multiply_step)
      4'd1: begin
        multiply_b = frag_count;
      end
      4'd2: begin
        multiply_a = {2'd0, frag_sx};
      end
      4'd3: begin
        multiply_a = frag_sy;
      end
      4'd5: begin
        multiply_a = offset_square;
        multiply_b = frag_count;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge store_clock) begin
    if (state == MERGE_FRAG_MULTIPLY) begin
      multiply_a_reg <= multiply_a;
      multiply_b_reg <= multiply_b;
    end
    for (int k = 0; k < 7; k++) begin
      partial[k] <= {2'd0, multiply_a_reg} * {26'd0, multiply_b_reg[2 * k +: 2]};
    end
    {product_sum, product_carry} <= carry_save(partial);
    product <= product_sum + product_carry;
  end

  // every output candidate takes a slot and passes the closure, tested or not, so that the results leave in record
  // order; a slot is taken only when free, so the closure never needs to stall
  assign slot_free = (slot_write - slot_read) != (SLOT_BITS + 1)'(SLOTS);
  assign slot_head = slot_store[slot_read[SLOT_BITS-1:0]];
  assign slot_head_done = slot_done[slot_read[SLOT_BITS-1:0]];
  assign res_valid = (slot_write != slot_read) && slot_head_done;
  assign res_marker = slot_head.marker;
  assign res_short = slot_head.short_frame;
  assign res_pass = slot_head.test ? slot_pass[slot_read[SLOT_BITS-1:0]] : 1'b1;

  always_comb begin
    logic negative;
    negative = slot_head.test && slot_negative[slot_read[SLOT_BITS-1:0]];
    res_record = '0;
    if (slot_head.marker) begin
      res_record[78] = 1'b1;
      res_record[80] = slot_head.short_frame;
      res_record[73:66] = tag;
    end else begin
      res_record[11:0] = slot_head.xa;
      res_record[23:12] = negative ? slot_head.yb : slot_head.ya;
      res_record[35:24] = slot_head.xb;
      res_record[47:36] = negative ? slot_head.ya : slot_head.yb;
      res_record[61:48] = slot_head.count;
      res_record[65:62] = slot_head.bin;
      res_record[73:66] = tag;
      res_record[76:74] = slot_head.stripe;
      res_record[77] = slot_head.merged;
    end
  end

  closure #(
    .SIDE_BITS(SLOT_BITS)
  ) u_closure (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_wake(slot_allocate),
    .in_valid(issue_valid),
    .in_count(issue_count),
    .in_sx(issue_sx),
    .in_sy(issue_sy),
    .in_sxx(issue_sxx),
    .in_sxy(issue_sxy),
    .in_syy(issue_syy),
    .in_tau(tau),
    .in_nmin(nmin),
    .in_lmin(lmin),
    .in_side(issue_slot),
    .out_valid(closure_valid),
    .out_pass(closure_pass),
    .out_cxy_negative(closure_negative),
    .out_side(closure_slot)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_write <= '0;
      slot_read <= '0;
      slot_done <= '0;
    end else begin
      if (slot_allocate) begin
        slot_write <= slot_write + 1'b1;
        slot_done[slot_write[SLOT_BITS-1:0]] <= 1'b0;
      end
      if (closure_valid) begin
        slot_done[closure_slot] <= 1'b1;
      end
      if (res_valid && res_ready) begin
        slot_read <= slot_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_allocate) begin
      slot_store[slot_write[SLOT_BITS-1:0]] <= slot_in;
    end
    if (closure_valid) begin
      slot_pass[closure_slot] <= closure_pass;
      slot_negative[closure_slot] <= closure_negative;
    end
  end

  // record handling
  always_comb begin
    rec_ready = 1'b0;
    slot_allocate = 1'b0;
    slot_in = '0;
    slot_in.xa = read_sums.xmin;
    slot_in.ya = read_sums.ymin;
    slot_in.xb = read_sums.xmax;
    slot_in.yb = read_sums.ymax;
    slot_in.count = read_sums.count;
    slot_in.bin = read_sums.bin;
    slot_in.stripe = read_sums.stripe;
    slot_in.test = 1'b1;
    slot_in.merged = 1'b1;
    case (state)
      MERGE_IDLE: begin
        if (!frame_begin && rec_valid) begin
          if (kind == REC_SEG) begin
            rec_ready = slot_free;
            slot_allocate = slot_free;
            slot_in.test = 1'b0;
            slot_in.merged = 1'b0;
            slot_in.stripe = rec_stripe;
            slot_in.xa = rec_data[111:100];
            slot_in.ya = rec_data[99:88];
            slot_in.xb = rec_data[87:76];
            slot_in.yb = rec_data[75:64];
            slot_in.count = rec_data[63:50];
            slot_in.bin = rec_data[49:46];
          end else begin
            rec_ready = 1'b1;
          end
        end
      end
      MERGE_FRAG_BEAT: begin
        rec_ready = 1'b1;
      end
      MERGE_FRAG_ACT: begin
        if (!hit_a) begin
          slot_allocate = slot_free;
          slot_in.merged = 1'b0;
          slot_in.stripe = stripe;
          slot_in.xa = operand.xmin;
          slot_in.ya = operand.ymin;
          slot_in.xb = operand.xmax;
          slot_in.yb = operand.ymax;
          slot_in.count = operand.count;
          slot_in.bin = operand.bin;
        end
      end
      MERGE_GROUP_ISSUE: begin
        slot_allocate = slot_free;
      end
      MERGE_MARKER: begin
        slot_allocate = slot_free;
        slot_in.marker = 1'b1;
        slot_in.test = 1'b0;
        slot_in.short_frame = row_short;
      end
      default: begin
      end
    endcase
  end

  // closure inputs: a slot's sums, or zero for a record that needs no test
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= slot_allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_allocate) begin
      issue_slot <= slot_write[SLOT_BITS-1:0];
      if (state == MERGE_FRAG_ACT) begin
        issue_count <= operand.count;
        issue_sx <= operand.sx;
        issue_sy <= operand.sy;
        issue_sxx <= operand.sxx;
        issue_sxy <= operand.sxy;
        issue_syy <= operand.syy;
      end else if (state == MERGE_GROUP_ISSUE) begin
        issue_count <= read_sums.count;
        issue_sx <= read_sums.sx;
        issue_sy <= read_sums.sy;
        issue_sxx <= read_sums.sxx;
        issue_sxy <= read_sums.sxy;
        issue_syy <= read_sums.syy;
      end else begin
        issue_count <= '0;
        issue_sx <= '0;
        issue_sy <= '0;
        issue_sxx <= '0;
        issue_sxy <= '0;
        issue_syy <= '0;
      end
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= MERGE_CLEAR;
      return_state <= MERGE_IDLE;
      store_overflow <= 1'b0;
      table_overflow <= 1'b0;
      row_frame_end <= 1'b0;
      row_short <= 1'b0;
      done_head <= '0;
      done_tail <= '0;
      done_count <= '0;
      multiply_step <= '0;
    end else begin
      store_overflow <= 1'b0;
      table_overflow <= 1'b0;
      case (state)
        MERGE_IDLE: begin
          if (frame_begin) begin
            state <= MERGE_CLEAR;
          end else if (rec_valid && rec_ready) begin
            case (kind)
              REC_ROW: begin
                if (rec_stripe == 3'(STRIPES - 1)) begin
                  state <= MERGE_LINK_SELECT;
                end
              end
              REC_MERGE: begin
                state <= MERGE_RENAME_LOOK;
              end
              REC_FRAG: begin
                if (!rec_last) begin
                  state <= MERGE_FRAG_BEAT;
                end
              end
              REC_END: begin
                row_frame_end <= row_frame_end || rec_data[0];
                row_short <= row_short || rec_data[1];
                table_overflow <= rec_data[0] && rec_data[2];
                if (rec_stripe == 3'(STRIPES - 1)) begin
                  state <= MERGE_GROUP_SELECT;
                end
              end
              default: begin
              end
            endcase
          end
        end
        MERGE_CLEAR: begin
          row_frame_end <= 1'b0;
          row_short <= 1'b0;
          done_head <= '0;
          done_tail <= '0;
          done_count <= '0;
          state <= MERGE_IDLE;
        end
        MERGE_FRAG_BEAT: begin
          if (rec_valid) begin
            multiply_step <= '0;
            state <= MERGE_FRAG_MULTIPLY;
          end
        end
        MERGE_FRAG_MULTIPLY: begin
          multiply_step <= multiply_step + 4'd1;
          if (multiply_step == 4'd9) begin
            state <= MERGE_FRAG_SUM;
          end
        end
        MERGE_FRAG_SUM: begin
          state <= MERGE_FRAG_ACT;
        end
        MERGE_FRAG_ACT: begin
          if (hit_a) begin
            acc_complete <= !others_a;
            acc_group <= group_a;
            return_state <= MERGE_IDLE;
            state <= MERGE_ACC_WAIT;
          end else if (slot_free) begin
            state <= MERGE_IDLE;
          end
        end
        MERGE_RENAME_LOOK: begin
          state <= MERGE_RENAME_ACT;
        end
        MERGE_RENAME_ACT: begin
          if (hit_a && hit_b && (group_a != group_b)) begin
            return_state <= MERGE_IDLE;
            state <= MERGE_JOIN_WAIT;
          end else begin
            state <= MERGE_IDLE;
          end
        end
        MERGE_LINK_SELECT: begin
          if (link_aligned) begin
            state <= MERGE_LINK_LOOK;
          end else if (link_last) begin
            state <= MERGE_LINK_DONE;
          end
        end
        MERGE_LINK_LOOK: begin
          state <= MERGE_LINK_ACT;
        end
        MERGE_LINK_ACT: begin
          if (hit_a && hit_b && (group_a != group_b)) begin
            return_state <= link_last ? MERGE_LINK_DONE : MERGE_LINK_SELECT;
            state <= MERGE_JOIN_WAIT;
          end else if (link_last) begin
            state <= MERGE_LINK_DONE;
          end else begin
            state <= MERGE_LINK_SELECT;
          end
          if (!(hit_a && hit_b)) begin
            if ((hit_a || hit_b) ? !piece_one_free : !(piece_two_free && group_one_free)) begin
              store_overflow <= 1'b1;
            end
          end
        end
        MERGE_LINK_DONE: begin
          state <= MERGE_IDLE;
        end
        MERGE_JOIN_WAIT: begin
          state <= MERGE_JOIN_LOAD;
        end
        MERGE_JOIN_LOAD: begin
          acc_complete <= 1'b0;
          acc_group <= join_low;
          state <= MERGE_ACC_WAIT;
        end
        MERGE_ACC_WAIT: begin
          state <= MERGE_ACC_WRITE;
        end
        MERGE_ACC_WRITE: begin
          if (acc_complete) begin
            done_tail <= done_tail + 1'b1;
            done_count <= done_count + 1'b1;
          end
          state <= return_state;
        end
        MERGE_GROUP_SELECT: begin
          if (done_count != '0) begin
            state <= MERGE_GROUP_WAIT;
          end else if (row_frame_end) begin
            state <= MERGE_MARKER;
          end else begin
            row_short <= 1'b0;
            state <= MERGE_IDLE;
          end
        end
        MERGE_GROUP_WAIT: begin
          state <= MERGE_GROUP_ISSUE;
        end
        MERGE_GROUP_ISSUE: begin
          if (slot_free) begin
            done_head <= done_head + 1'b1;
            done_count <= done_count - 1'b1;
            state <= MERGE_GROUP_SELECT;
          end
        end
        MERGE_MARKER: begin
          if (slot_free) begin
            row_frame_end <= 1'b0;
            row_short <= 1'b0;
            state <= MERGE_IDLE;
          end
        end
        default: begin
          state <= MERGE_IDLE;
        end
      endcase
    end
  end

  // link iteration
  always_ff @(posedge clk) begin
    if (state == MERGE_IDLE) begin
      link_boundary <= '0;
      link_type <= '0;
    end else if ((state == MERGE_LINK_SELECT && !link_aligned) || state == MERGE_LINK_ACT) begin
      if (link_type == 2'd2) begin
        link_type <= '0;
        link_boundary <= link_boundary + 3'd1;
      end else begin
        link_type <= link_type + 2'd1;
      end
    end
  end

  // record fields, keys and multiplier results
  always_ff @(posedge clk) begin
    if (state == MERGE_IDLE && rec_valid && rec_ready) begin
      stripe <= rec_stripe;
      frag_row <= rec_data[124:113];
      frag_xmin <= rec_data[104:95];
      frag_xmax <= rec_data[94:85];
      frag_ymin <= rec_data[84:73];
      frag_ymax <= rec_data[72:61];
      frag_count <= rec_data[60:47];
      frag_bin <= rec_data[46:43];
      frag_sx <= rec_data[42:19];
      frag_sy[18:0] <= rec_data[18:0];
      if (kind == REC_MERGE) begin
        key_a <= {rec_stripe, rec_data[107:100]};
        key_b <= {rec_stripe, rec_data[94:87]};
      end else begin
        key_a <= {rec_stripe, rec_data[112:105]};
      end
    end
    if (at_frag_beat && rec_valid) begin
      frag_sy[25:19] <= rec_data[127:121];
      frag_sxx <= rec_data[120:87];
      frag_sxy <= rec_data[86:51];
      frag_syy <= rec_data[50:13];
    end
    offset <= (stripe[0] ? {3'd0, owned} : 13'd0) + (stripe[1] ? {2'd0, owned, 1'b0} : 13'd0)
              + (stripe[2] ? {1'd0, owned, 2'b0} : 13'd0);
    if (state == MERGE_LINK_SELECT) begin
      key_a <= {link_boundary, link_left.entry};
      key_b <= {link_boundary + 3'd1, link_right.entry};
    end
    if (state == MERGE_FRAG_MULTIPLY) begin
      case (multiply_step)
        4'd4: offset_square <= product[25:0];
        4'd5: frame_sx <= {2'd0, frag_sx} + product[25:0];
        4'd6: frame_sxx_part <= {4'd0, frag_sxx} + {product[36:0], 1'b0};
        4'd7: frame_sxy <= {2'd0, frag_sxy} + product;
        4'd9: count_offset_square <= product;
        default: begin
        end
      endcase
    end
  end

  // fragment sums in frame coordinates
  always_ff @(posedge store_clock) begin
    if (state == MERGE_FRAG_SUM) begin
      operand.has_closed <= 1'b1;
      operand.stamp <= {frag_row, key_a[ENTRY_BITS-1:0]};
      operand.bin <= frag_bin;
      operand.stripe <= stripe;
      operand.count <= frag_count;
      operand.xmin <= {2'd0, frag_xmin} + offset[11:0];
      operand.xmax <= {2'd0, frag_xmax} + offset[11:0];
      operand.ymin <= frag_ymin;
      operand.ymax <= frag_ymax;
      operand.sx <= frame_sx;
      operand.sy <= frag_sy;
      operand.sxx <= frame_sxx_part + count_offset_square;
      operand.sxy <= frame_sxy;
      operand.syy <= frag_syy;
    end else if (state == MERGE_JOIN_LOAD) begin
      operand <= read_sums;
    end
  end


  // group being read, freed after its test
  always_ff @(posedge clk) begin
    if (state == MERGE_FRAG_ACT) begin
      read_group <= group_a;
    end else if (state == MERGE_RENAME_ACT || state == MERGE_LINK_ACT) begin
      read_group <= group_a < group_b ? group_b : group_a;
    end else if (state == MERGE_JOIN_LOAD) begin
      read_group <= join_low;
    end else if (state == MERGE_GROUP_SELECT) begin
      read_group <= done_list[done_head];
    end
  end

  // the lower-numbered group survives a join; the pieces of the other are found while its word is read
  always_ff @(posedge clk) begin
    if (state == MERGE_RENAME_ACT || state == MERGE_LINK_ACT) begin
      join_low <= group_a < group_b ? group_a : group_b;
      join_high <= group_a < group_b ? group_b : group_a;
    end
    for (int i = 0; i < PIECES; i++) begin
      join_pieces[i] <= piece_valid[i] && piece_group[i] == join_high;
    end
  end

  always_ff @(posedge clk) begin
    if (state == MERGE_ACC_WRITE && acc_complete) begin
      done_list[done_tail] <= acc_group;
    end
  end

  // boundary contacts
  always_ff @(posedge clk) begin
    if (at_clear) begin
      for (int s = 0; s < 8; s++) begin
        current_first[s].tracked <= 1'b0;
        current_last[s].tracked <= 1'b0;
        previous_first[s].tracked <= 1'b0;
        previous_last[s].tracked <= 1'b0;
      end
    end else if (state == MERGE_IDLE && rec_valid && rec_ready) begin
      if (kind == REC_ROW) begin
        current_first[rec_stripe] <= '{tracked: rec_data[112], bin: rec_data[111:108], entry: rec_data[107:100]};
        current_last[rec_stripe] <= '{tracked: rec_data[99], bin: rec_data[98:95], entry: rec_data[94:87]};
      end
    end else if (state == MERGE_RENAME_LOOK) begin
      if (previous_first[stripe].entry == key_a[ENTRY_BITS-1:0]) begin
        previous_first[stripe].entry <= key_b[ENTRY_BITS-1:0];
      end
      if (previous_last[stripe].entry == key_a[ENTRY_BITS-1:0]) begin
        previous_last[stripe].entry <= key_b[ENTRY_BITS-1:0];
      end
    end else if (state == MERGE_LINK_DONE) begin
      for (int s = 0; s < STRIPES; s++) begin
        previous_first[s] <= current_first[s];
        previous_last[s] <= current_last[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      at_clear <= 1'b1;
      at_frag_beat <= 1'b0;
      at_frag_act <= 1'b0;
      at_rename_act <= 1'b0;
      at_link_act <= 1'b0;
      at_join_load <= 1'b0;
      at_group_issue <= 1'b0;
    end else begin
      at_clear <= state == MERGE_IDLE && frame_begin;
      at_frag_beat <= (state == MERGE_IDLE && !frame_begin && rec_valid && kind == REC_FRAG && !rec_last)
                      || (state == MERGE_FRAG_BEAT && !rec_valid);
      at_frag_act <= state == MERGE_FRAG_SUM || (state == MERGE_FRAG_ACT && !hit_a && !slot_free);
      at_rename_act <= state == MERGE_RENAME_LOOK;
      at_link_act <= state == MERGE_LINK_LOOK;
      at_join_load <= state == MERGE_JOIN_WAIT;
      at_group_issue <= state == MERGE_GROUP_WAIT || (state == MERGE_GROUP_ISSUE && !slot_free);
    end
  end

  state_decode : assert property (@(posedge clk) rst
                                  || (at_clear == (state == MERGE_CLEAR) && at_frag_beat == (state == MERGE_FRAG_BEAT)
                                      && at_frag_act == (state == MERGE_FRAG_ACT)
                                      && at_rename_act == (state == MERGE_RENAME_ACT)
                                      && at_link_act == (state == MERGE_LINK_ACT)
                                      && at_join_load == (state == MERGE_JOIN_LOAD)
                                      && at_group_issue == (state == MERGE_GROUP_ISSUE)));

  // pending store updates
  always_ff @(posedge store_clock) begin
    if (at_clear) begin
      piece_valid <= '0;
      group_valid <= '0;
    end else begin
      if (at_frag_act && hit_a) begin
        piece_valid[index_a] <= 1'b0;
      end
      if (at_rename_act && hit_a) begin
        if (!hit_b) begin
          piece_key[index_a] <= key_b;
        end else begin
          piece_valid[index_a] <= 1'b0;
        end
      end
      if (at_link_act) begin
        if (!hit_a && !hit_b) begin
          if (piece_two_free && group_one_free) begin
            group_valid[free_group] <= 1'b1;
            piece_valid[free_piece_low] <= 1'b1;
            piece_key[free_piece_low] <= key_a;
            piece_group[free_piece_low] <= free_group;
            piece_valid[free_piece_high] <= 1'b1;
            piece_key[free_piece_high] <= key_b;
            piece_group[free_piece_high] <= free_group;
          end
        end else if (!hit_a || !hit_b) begin
          if (piece_one_free) begin
            piece_valid[free_piece_low] <= 1'b1;
            piece_key[free_piece_low] <= hit_a ? key_b : key_a;
            piece_group[free_piece_low] <= hit_a ? group_a : group_b;
          end
        end
      end
      if (at_join_load) begin
        group_valid[join_high] <= 1'b0;
        for (int i = 0; i < PIECES; i++) begin
          if (join_pieces[i]) begin
            piece_group[i] <= join_low;
          end
        end
      end
      if (at_group_issue && slot_free) begin
        group_valid[read_group] <= 1'b0;
      end
    end
  end

endmodule
