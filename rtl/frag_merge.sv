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
  input  logic frame_wake,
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
  localparam int LOOKUP_COPIES = 8;
  localparam int CLOSURE_LATENCY = 13;

  typedef enum logic [4:0] {
    MERGE_IDLE,
    MERGE_CLEAR,
    MERGE_FRAG_BEAT,
    MERGE_FRAG_MULTIPLY,
    MERGE_FRAG_SUM,
    MERGE_FRAG_ACT,
    MERGE_RENAME_LOOK,
    MERGE_RENAME_PAIR,
    MERGE_RENAME_ACT,
    MERGE_LINK_SELECT,
    MERGE_LINK_LOOK,
    MERGE_LINK_PAIR,
    MERGE_LINK_ACT,
    MERGE_LINK_OPEN,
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

  localparam int WORD_BITS = $bits(closed_sums_t) - 1;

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

  // root clock gate
  logic clock_on;
  logic merge_clk;
  logic rec_in_valid;

  merge_state_t state;
  merge_state_t return_state;

  // the states that write the pending store, decoded one cycle ahead for the wide write enables
  logic at_clear;
  logic at_frag_beat;
  logic at_frag_act;
  logic at_rename_look;
  logic at_rename_act;
  logic at_link_act;
  logic at_link_open;
  logic at_join_load;
  logic at_acc_write;
  logic at_group_issue;

  // record fields
  logic [2:0] kind;
  logic row_accept;
  logic [2:0] stripe;

  // boundary contacts of the current and the previous row: the left one of boundary b is stripe b's last owned
  // column, the right one stripe b + 1's first
  contact_t current_left [BOUNDARIES];
  contact_t current_right [BOUNDARIES];
  contact_t previous_left [BOUNDARIES];
  contact_t previous_right [BOUNDARIES];
  contact_t selected_left [BOUNDARIES];
  contact_t selected_right [BOUNDARIES];

  // pending store: open pieces; keys and groups are written a cycle after the decision, through a clock gate for
  // each piece's key and one for its group
  logic [PIECES-1:0] piece_valid;
  logic [PIECES-1:0] piece_clear;
  logic [KEY_BITS-1:0] piece_key [PIECES];
  logic [GROUP_BITS-1:0] piece_group [PIECES];
  logic [PIECES-1:0] key_write;
  logic [PIECES-1:0] group_write;
  logic [KEY_BITS-1:0] write_key;
  logic [GROUP_BITS-1:0] write_group;

  // pending store: groups, their closed sums in a register array of one word a group, without the closed flag,
  // which is kept apart so that opening a group writes no word
  logic [GROUPS-1:0] group_valid;
  logic [GROUPS-1:0] group_closed;
  logic group_open;
  logic store_read;
  logic [GROUP_BITS-1:0] store_address;
  logic [GROUPS-1:0] read_select;
  logic read_pending;
  logic read_clock;
  logic [GROUPS-1:0] write_select;
  logic [GROUPS-1:0] word_clock;
  logic [WORD_BITS-1:0] read_term [GROUPS];
  logic [WORD_BITS-1:0] read_word;
  logic [WORD_BITS-1:0] write_word;

  // one key lookup and one group lookup a cycle; a pair is looked up survivor or right piece first, and the
  // result of the other stays in the lookup registers while it is acted on
  logic [KEY_BITS-1:0] key_a;
  logic [KEY_BITS-1:0] key_b;
  logic [KEY_BITS-1:0] lookup_key [LOOKUP_COPIES];
  logic [PIECES-1:0] lookup_match;
  logic lookup_hit;
  logic [GROUP_BITS-1:0] lookup_group;
  logic [GROUP_BITS-1:0] group_key;
  logic [PIECES-1:0] group_match;
  logic hit_a;
  logic hit_b;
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
  logic [GROUP_BITS-1:0] acc_group;
  logic acc_complete;
  closed_sums_t operand;
  logic write_clock;
  closed_sums_t acc_result;

  // completed groups of the row, in completion order
  logic [GROUP_BITS-1:0] done_list [GROUPS];
  logic [GROUPS-1:0] done_write;
  logic [GROUP_BITS-1:0] done_input;
  logic [GROUP_BITS-1:0] done_group;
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

  // conversion of a fragment to frame coordinates, in place in the operand register
  logic [12:0] offset;
  logic [8:0] multiply_step;
  logic [25:0] offset_square;

  // shared multiplier with an addend, three stages
  logic [25:0] multiply_a;
  logic [25:0] multiply_a_next;
  logic [13:0] multiply_b;
  logic [37:0] multiply_addend;
  logic [25:0] multiply_a_reg;
  logic [27:0] multiply_triple_reg;
  logic [13:0] multiply_b_reg;
  logic [37:0] multiply_addend_reg;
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
  slot_t slot_entry;
  logic [SLOTS-1:0] slot_fill;
  slot_t slot_view [SLOTS];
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
  logic [SLOT_BITS:0] slot_read_next;
  logic [SLOTS-1:0] slot_done_next;
  logic [SLOTS-1:0] slot_pass_next;
  logic [SLOTS-1:0] slot_negative_next;
  slot_t slot_head;
  logic head_done;
  logic head_pass;
  logic head_negative;

  // clock gate of the pending store
  logic store_clock;
  logic store_enable;

  function automatic logic [3:0] bin_distance(input logic [3:0] first, input logic [3:0] second);
    logic [3:0] difference;
    difference = first - second;
    bin_distance = difference[3] ? 4'd0 - difference : difference;
  endfunction

  function automatic logic [75:0] compress(input logic [37:0] x, input logic [37:0] y, input logic [37:0] z);
    compress = {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  // seven radix-4 partial products, from a, 2a and the registered 3a, and the addend reduced to a sum and a
  // carry word, modulo 2^38, in four levels
  function automatic logic [75:0] carry_save(input logic [25:0] a, input logic [27:0] triple, input logic [13:0] b,
                                             input logic [37:0] addend);
    logic [37:0] row [8];
    logic [37:0] sum [6];
    logic [37:0] carry [6];
    for (int k = 0; k < 7; k++) begin
      case (b[2 * k +: 2])
        2'd1: row[k] = {12'd0, a} << (2 * k);
        2'd2: row[k] = {11'd0, a, 1'b0} << (2 * k);
        2'd3: row[k] = {10'd0, triple} << (2 * k);
        default: row[k] = '0;
      endcase
    end
    row[7] = addend;
    {sum[0], carry[0]} = compress(row[0], row[1], row[2]);
    {sum[1], carry[1]} = compress(row[3], row[4], row[5]);
    {sum[2], carry[2]} = compress(sum[0], carry[0], sum[1]);
    {sum[3], carry[3]} = compress(carry[1], row[6], row[7]);
    {sum[4], carry[4]} = compress(sum[2], carry[2], sum[3]);
    {sum[5], carry[5]} = compress(sum[4], carry[4], carry[3]);
    carry_save = {sum[5], carry[5]};
  endfunction

  // a word without a closed piece is ignored whatever it holds, so opening a group needs only its flag cleared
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

  // root clock gate: the merge stops between frames once it is idle with no slot taken and no write, decode or
  // multiply step pending; a record, a frame start, or a frame start due in the next cycle opens it, and a record is
  // neither seen nor taken while it is closed. The gates of the stores below stay on the root clock beside it, with
  // their enable registers, so that no register is clocked through two gates in a row.
  always_ff @(posedge clk) begin
    clock_on <= rst || frame_wake || frame_begin || rec_valid || (state != MERGE_IDLE) || (slot_write != slot_read)
                || head_done || store_overflow || table_overflow || at_clear || at_frag_beat || at_frag_act
                || at_rename_look || at_rename_act || at_link_act || at_link_open || at_join_load || at_acc_write
                || at_group_issue || issue_valid || (slot_fill != '0) || (key_write != '0) || (group_write != '0)
                || (write_select != '0) || (done_write != '0) || read_pending || (multiply_step != '0);
  end

  lsd_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_on),
    .scan_en(scan_en),
    .gated_clk(merge_clk)
  );

  assign rec_in_valid = rec_valid && clock_on;

  assign kind = rec_data[127:125];
  assign row_accept = state == MERGE_IDLE && !frame_begin && rec_in_valid && kind == REC_ROW;

  // the pending store runs only while a record is being worked on: the enable is high in every cycle whose state
  // is not idle, and the store is written in no idle cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      store_enable <= 1'b1;
    end else begin
      store_enable <= (state != MERGE_IDLE) || frame_begin || rec_in_valid;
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
    logic [PIECES-1:0] match;
    logic [GROUP_BITS-1:0] owner;
    owner = '0;
    for (int i = 0; i < PIECES; i++) begin
      match[i] = piece_valid[i] && piece_key[i] == lookup_key[i * LOOKUP_COPIES / PIECES];
      if (match[i]) begin
        owner = owner | piece_group[i];
      end
      group_match[i] <= piece_valid[i] && piece_group[i] == group_key;
    end
    lookup_match <= match;
    lookup_hit <= match != '0;
    lookup_group <= owner;
  end

  // the lookup key is held in copies, each for a quarter of the pieces, to keep its fan-out low
  always_ff @(posedge merge_clk) begin
    for (int c = 0; c < LOOKUP_COPIES; c++) begin
      if (state == MERGE_IDLE && rec_in_valid && rec_ready) begin
        lookup_key[c] <= {rec_stripe, kind == REC_MERGE ? rec_data[94:87] : rec_data[112:105]};
      end
      if (state == MERGE_LINK_SELECT) begin
        lookup_key[c] <= {link_boundary + 3'd1, link_right.entry};
      end
      if (state == MERGE_RENAME_LOOK || state == MERGE_LINK_LOOK) begin
        lookup_key[c] <= key_a;
      end
    end
  end

  assign hit_a = lookup_hit;
  assign group_a = lookup_group;
  assign others_a = (group_match & ~lookup_match) != '0;

  always_ff @(posedge store_clock) begin
    if (state == MERGE_RENAME_PAIR || state == MERGE_LINK_PAIR) begin
      hit_b <= lookup_hit;
      group_b <= lookup_group;
    end
  end

  // the group lookup finds the other pieces of a closing piece's group, or the pieces of the group that a join
  // absorbs
  always_ff @(posedge store_clock) begin
    if (state == MERGE_RENAME_ACT || state == MERGE_LINK_ACT) begin
      group_key <= group_a < group_b ? group_b : group_a;
    end else begin
      group_key <= lookup_group;
    end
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
    // two free pieces: the free set still holds a piece once its lowest is cleared
    piece_two_free <= (~piece_valid & (~piece_valid - 1'b1)) != '0;
    free_group <= group_low;
    group_one_free <= group_valid != '1;
  end

  // store reads: a group is read in the cycle its number is chosen and its word is registered in the next
  always_comb begin
    store_read = 1'b0;
    store_address = acc_group;
    case (state)
      MERGE_LINK_ACT: begin
        store_read = hit_a && hit_b && (group_a != group_b);
        store_address = group_a < group_b ? group_b : group_a;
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
        store_read = done_count != '0;
        store_address = done_group;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= store_read;
    end
  end

  // the select loads in every cycle: only the one after a read is used, and the read register holds otherwise
  always_ff @(posedge store_clock) begin
    read_select <= GROUPS'(1) << store_address;
  end

  // read port: the select is one-hot, so the words are ANDed with it and ORed together
  always_comb begin
    read_word = '0;
    for (int i = 0; i < GROUPS; i++) begin
      read_word = read_word | read_term[i];
    end
  end

  lsd_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .scan_en(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_sums <= {|(group_closed & read_select), read_word};
  end

  // write port: the sum of MERGE_ACC_WRITE goes to the write register and from there into its word in the next
  // cycle, so that the adders do not drive the whole array; no read is issued in MERGE_ACC_WRITE, and one issued
  // in the next cycle already sees the new word, since the array is selected a cycle after the read address
  assign group_open = state == MERGE_LINK_ACT && !hit_a && !hit_b && piece_two_free && group_one_free;

  always_ff @(posedge clk) begin
    if (rst || state != MERGE_ACC_WRITE) begin
      write_select <= '0;
    end else begin
      write_select <= GROUPS'(1) << acc_group;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_word
    lsd_clock_gate u_word_gate (
      .clk(clk),
      .enable(write_select[g]),
      .scan_en(scan_en),
      .gated_clk(word_clock[g])
    );

    logic [WORD_BITS-1:0] word;

    always_ff @(posedge word_clock[g]) begin
      word <= write_word;
    end

    assign read_term[g] = word & {WORD_BITS{read_select[g]}};
  end

  always_ff @(posedge store_clock) begin
    if (group_open) begin
      group_closed[free_group] <= 1'b0;
    end
    if (state == MERGE_ACC_WRITE) begin
      group_closed[acc_group] <= acc_result.has_closed;
    end
  end

  // links in order: L(y) with R(y), L(y) with R(y-1), L(y-1) with R(y)
  always_comb begin
    for (int b = 0; b < BOUNDARIES; b++) begin
      selected_left[b] = link_type == 2'd2 ? previous_left[b] : current_left[b];
      selected_right[b] = link_type == 2'd1 ? previous_right[b] : current_right[b];
    end
    link_left = selected_left[BOUNDARIES - 1];
    link_right = selected_right[BOUNDARIES - 1];
    for (int b = 0; b < BOUNDARIES - 1; b++) begin
      if (link_boundary == 3'(b)) begin
        link_left = selected_left[b];
        link_right = selected_right[b];
      end
    end
  end

  assign link_aligned = link_left.tracked && link_right.tracked
                        && (bin_distance(link_left.bin, link_right.bin) <= {1'b0, tolerance});
  assign link_last = (link_boundary == 3'(BOUNDARIES - 1)) && (link_type == 2'd2);

  // multiplier operands by step: X^2, Sxx + 2X Sx, Sx + n X, Sxy + X Sy, then Sxx + n X^2; a product is ready
  // three steps after its operands, and each field is read as an addend before it takes its product
  always_ff @(posedge merge_clk) begin
    if (state == MERGE_FRAG_BEAT && rec_in_valid) begin
      multiply_step <= 9'd1;
    end else if (state == MERGE_FRAG_MULTIPLY) begin
      multiply_step <= multiply_step << 1;
    end else begin
      multiply_step <= '0;
    end
  end

  // the first operand is chosen a step ahead, so that 3a is formed from a register
  always_comb begin
    multiply_a_next = {13'd0, offset};
    if (multiply_step[0]) begin
      multiply_a_next = operand.sx;
    end
    if (multiply_step[2]) begin
      multiply_a_next = operand.sy;
    end
    if (multiply_step[4]) begin
      multiply_a_next = offset_square;
    end
  end

  always_ff @(posedge merge_clk) begin
    multiply_a <= multiply_a_next;
  end

  always_comb begin
    multiply_b = {1'b0, offset};
    multiply_addend = '0;
    if (multiply_step[1]) begin
      multiply_b = {offset, 1'b0};
      multiply_addend = operand.sxx;
    end
    if (multiply_step[2]) begin
      multiply_b = operand.count;
      multiply_addend = {12'd0, operand.sx};
    end
    if (multiply_step[3]) begin
      multiply_addend = operand.sxy;
    end
    if (multiply_step[5]) begin
      multiply_b = operand.count;
      multiply_addend = operand.sxx;
    end
  end

  always_ff @(posedge store_clock) begin
    if (state == MERGE_FRAG_MULTIPLY) begin
      multiply_a_reg <= multiply_a;
      multiply_triple_reg <= {2'd0, multiply_a} + {1'd0, multiply_a, 1'b0};
      multiply_b_reg <= multiply_b;
      multiply_addend_reg <= multiply_addend;
    end
    {product_sum, product_carry} <= carry_save(multiply_a_reg, multiply_triple_reg, multiply_b_reg,
                                               multiply_addend_reg);
    product <= product_sum + product_carry;
  end

  // every output candidate takes a slot and passes the closure, tested or not, so that the results leave in record
  // order; a slot is taken only when free, so the closure never needs to stall
  assign slot_free = (slot_write - slot_read) != (SLOT_BITS + 1)'(SLOTS);
  assign res_valid = head_done;
  assign res_marker = slot_head.marker;
  assign res_short = slot_head.short_frame;
  assign res_pass = slot_head.test ? head_pass : 1'b1;

  always_comb begin
    logic negative;
    negative = slot_head.test && head_negative;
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
    .SIDE_BITS(SLOT_BITS),
    .CLOSURE_LATENCY(CLOSURE_LATENCY)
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

  // a result flag is set by the closure and cleared when its slot is read; the head slot and its flags are
  // registered from the next state, so that the result port starts at registers
  always_comb begin
    slot_read_next = slot_read;
    slot_done_next = slot_done;
    slot_pass_next = slot_pass;
    slot_negative_next = slot_negative;
    if (closure_valid) begin
      slot_done_next[closure_slot] = 1'b1;
      slot_pass_next[closure_slot] = closure_pass;
      slot_negative_next[closure_slot] = closure_negative;
    end
    if (res_valid && res_ready) begin
      slot_read_next = slot_read + 1'b1;
      slot_done_next[slot_read[SLOT_BITS-1:0]] = 1'b0;
    end
  end

  always_ff @(posedge merge_clk) begin
    if (rst) begin
      slot_write <= '0;
      slot_read <= '0;
      slot_done <= '0;
      head_done <= 1'b0;
    end else begin
      if (slot_allocate) begin
        slot_write <= slot_write + 1'b1;
      end
      slot_read <= slot_read_next;
      slot_done <= slot_done_next;
      head_done <= slot_done_next[slot_read_next[SLOT_BITS-1:0]];
    end
  end

  always_ff @(posedge merge_clk) begin
    slot_pass <= slot_pass_next;
    slot_negative <= slot_negative_next;
    slot_head <= slot_view[slot_read_next[SLOT_BITS-1:0]];
    head_pass <= slot_pass_next[slot_read_next[SLOT_BITS-1:0]];
    head_negative <= slot_negative_next[slot_read_next[SLOT_BITS-1:0]];
  end

  // a slot is written in the cycle after it is taken, through its own clock gate; its closure result comes
  // CLOSURE_LATENCY cycles after that
  always_ff @(posedge merge_clk) begin
    slot_entry <= slot_in;
  end

  always_ff @(posedge clk) begin
    if (rst || !slot_allocate) begin
      slot_fill <= '0;
    end else begin
      slot_fill <= SLOTS'(1) << slot_write[SLOT_BITS-1:0];
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic fill_clock;
    slot_t entry;

    lsd_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_fill[k]),
      .scan_en(scan_en),
      .gated_clk(fill_clock)
    );

    always_ff @(posedge fill_clock) begin
      entry <= slot_entry;
    end

    assign slot_view[k] = entry;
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
        if (!frame_begin && rec_in_valid) begin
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

  // closure inputs
  always_ff @(posedge merge_clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= slot_allocate;
    end
  end

  // the closure takes its inputs only with issue_valid, and the results of untested slots are not used, so the
  // issue registers load in every cycle
  always_ff @(posedge merge_clk) begin
    issue_slot <= slot_write[SLOT_BITS-1:0];
    if (state == MERGE_GROUP_ISSUE) begin
      issue_count <= read_sums.count;
      issue_sx <= read_sums.sx;
      issue_sy <= read_sums.sy;
      issue_sxx <= read_sums.sxx;
      issue_sxy <= read_sums.sxy;
      issue_syy <= read_sums.syy;
    end else begin
      issue_count <= operand.count;
      issue_sx <= operand.sx;
      issue_sy <= operand.sy;
      issue_sxx <= operand.sxx;
      issue_sxy <= operand.sxy;
      issue_syy <= operand.syy;
    end
  end

  // control
  always_ff @(posedge merge_clk) begin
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
    end else begin
      store_overflow <= 1'b0;
      table_overflow <= 1'b0;
      if (at_acc_write && acc_complete) begin
        done_tail <= done_tail + 1'b1;
        done_count <= done_count + 1'b1;
      end
      case (state)
        MERGE_IDLE: begin
          if (frame_begin) begin
            state <= MERGE_CLEAR;
          end else if (rec_in_valid && rec_ready) begin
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
          if (rec_in_valid) begin
            state <= MERGE_FRAG_MULTIPLY;
          end
        end
        MERGE_FRAG_MULTIPLY: begin
          if (multiply_step[8]) begin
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
          state <= MERGE_RENAME_PAIR;
        end
        MERGE_RENAME_PAIR: begin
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
          state <= MERGE_LINK_PAIR;
        end
        MERGE_LINK_PAIR: begin
          state <= MERGE_LINK_ACT;
        end
        MERGE_LINK_ACT: begin
          if (hit_a && hit_b && (group_a != group_b)) begin
            return_state <= link_last ? MERGE_LINK_DONE : MERGE_LINK_SELECT;
            state <= MERGE_JOIN_WAIT;
          end else if (group_open) begin
            return_state <= link_last ? MERGE_LINK_DONE : MERGE_LINK_SELECT;
            state <= MERGE_LINK_OPEN;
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
        MERGE_LINK_OPEN: begin
          state <= return_state;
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
          state <= return_state;
        end
        MERGE_GROUP_SELECT: begin
          if (done_count != '0) begin
            done_head <= done_head + 1'b1;
            done_count <= done_count - 1'b1;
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
  always_ff @(posedge merge_clk) begin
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
  always_ff @(posedge merge_clk) begin
    if (state == MERGE_IDLE && rec_in_valid && rec_ready) begin
      stripe <= rec_stripe;
      // the stripe's origin X = s W is loaded with the record, so that it is ready in the first cycle of the next
      // state however soon a fragment's second beat follows
      offset <= (rec_stripe[0] ? {3'd0, owned} : 13'd0) + (rec_stripe[1] ? {2'd0, owned, 1'b0} : 13'd0)
                + (rec_stripe[2] ? {1'd0, owned, 2'b0} : 13'd0);
      if (kind == REC_MERGE) begin
        key_a <= {rec_stripe, rec_data[107:100]};
        key_b <= {rec_stripe, rec_data[94:87]};
      end else begin
        key_a <= {rec_stripe, rec_data[112:105]};
      end
    end
    if (state == MERGE_LINK_SELECT) begin
      key_a <= {link_boundary, link_left.entry};
      key_b <= {link_boundary + 3'd1, link_right.entry};
    end
    if (multiply_step[3]) begin
      offset_square <= product[25:0];
    end
  end

  // the operand: a fragment as received and then in frame coordinates, or the first word of a join; it is free
  // in every idle cycle, since the sum goes to the write register
  always_ff @(posedge merge_clk) begin
    if (state == MERGE_IDLE && !frame_begin && rec_in_valid && kind == REC_FRAG) begin
      operand.has_closed <= 1'b1;
      operand.stamp <= rec_data[124:105];
      operand.bin <= rec_data[46:43];
      operand.stripe <= rec_stripe;
      operand.count <= rec_data[60:47];
      operand.xmin <= {2'd0, rec_data[104:95]};
      operand.xmax <= {2'd0, rec_data[94:85]};
      operand.ymin <= rec_data[84:73];
      operand.ymax <= rec_data[72:61];
      operand.sx <= {2'd0, rec_data[42:19]};
      operand.sy[18:0] <= rec_data[18:0];
    end
    if (at_frag_beat && rec_in_valid) begin
      operand.sy[25:19] <= rec_data[127:121];
      operand.sxx <= {4'd0, rec_data[120:87]};
      operand.sxy <= {2'd0, rec_data[86:51]};
      operand.syy <= rec_data[50:13];
    end
    if (multiply_step[4] || multiply_step[8]) begin
      operand.sxx <= product;
    end
    if (multiply_step[5]) begin
      operand.sx <= product[25:0];
    end
    if (multiply_step[6]) begin
      operand.sxy <= product;
    end
    if (state == MERGE_FRAG_SUM) begin
      operand.xmin <= operand.xmin + offset[11:0];
      operand.xmax <= operand.xmax + offset[11:0];
    end
    if (state == MERGE_JOIN_LOAD) begin
      operand <= read_sums;
    end
  end

  assign acc_result = combine(read_sums, operand);

  lsd_clock_gate u_write_gate (
    .clk(clk),
    .enable(at_acc_write),
    .scan_en(scan_en),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_word <= acc_result[WORD_BITS-1:0];
  end

  // completed group being read, freed after its test
  always_ff @(posedge merge_clk) begin
    if (state == MERGE_GROUP_SELECT) begin
      read_group <= done_group;
    end
  end

  // the lower-numbered group survives a join; the pieces of the other are found while its word is read
  always_ff @(posedge merge_clk) begin
    if (state == MERGE_RENAME_ACT || state == MERGE_LINK_ACT) begin
      join_low <= group_a < group_b ? group_a : group_b;
      join_high <= group_a < group_b ? group_b : group_a;
    end
  end

  // completed groups: each entry has its own clock gate, and the head entry is registered every cycle, which is
  // soon enough since the head moves at least two cycles before the next group read
  always_ff @(posedge clk) begin
    if (rst || state != MERGE_ACC_WAIT || !acc_complete) begin
      done_write <= '0;
    end else begin
      done_write <= GROUPS'(1) << done_tail;
    end
  end

  always_ff @(posedge merge_clk) begin
    done_input <= acc_group;
    done_group <= done_list[done_head];
  end

  for (genvar k = 0; k < GROUPS; k++) begin : g_done
    logic done_clock;
    logic [GROUP_BITS-1:0] group;

    lsd_clock_gate u_done_gate (
      .clk(clk),
      .enable(done_write[k]),
      .scan_en(scan_en),
      .gated_clk(done_clock)
    );

    always_ff @(posedge done_clock) begin
      group <= done_input;
    end

    assign done_list[k] = group;
  end

  // boundary contacts
  always_ff @(posedge merge_clk) begin
    for (int b = 0; b < BOUNDARIES; b++) begin
      if (row_accept && rec_stripe == 3'(b)) begin
        current_left[b] <= '{tracked: rec_data[99], bin: rec_data[98:95], entry: rec_data[94:87]};
      end
      if (row_accept && rec_stripe == 3'(b + 1)) begin
        current_right[b] <= '{tracked: rec_data[112], bin: rec_data[111:108], entry: rec_data[107:100]};
      end
      if (at_rename_look && stripe == 3'(b) && previous_left[b].entry == key_a[ENTRY_BITS-1:0]) begin
        previous_left[b].entry <= key_b[ENTRY_BITS-1:0];
      end
      if (at_rename_look && stripe == 3'(b + 1) && previous_right[b].entry == key_a[ENTRY_BITS-1:0]) begin
        previous_right[b].entry <= key_b[ENTRY_BITS-1:0];
      end
      if (state == MERGE_LINK_DONE) begin
        previous_left[b] <= current_left[b];
        previous_right[b] <= current_right[b];
      end
      if (at_clear) begin
        current_left[b].tracked <= 1'b0;
        current_right[b].tracked <= 1'b0;
        previous_left[b].tracked <= 1'b0;
        previous_right[b].tracked <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      at_clear <= 1'b1;
      at_frag_beat <= 1'b0;
      at_frag_act <= 1'b0;
      at_rename_look <= 1'b0;
      at_rename_act <= 1'b0;
      at_link_act <= 1'b0;
      at_link_open <= 1'b0;
      at_join_load <= 1'b0;
      at_acc_write <= 1'b0;
      at_group_issue <= 1'b0;
    end else begin
      at_clear <= state == MERGE_IDLE && frame_begin;
      at_frag_beat <= (state == MERGE_IDLE && !frame_begin && rec_in_valid && kind == REC_FRAG && !rec_last)
                      || (state == MERGE_FRAG_BEAT && !rec_in_valid);
      at_frag_act <= state == MERGE_FRAG_SUM || (state == MERGE_FRAG_ACT && !hit_a && !slot_free);
      at_rename_look <= state == MERGE_IDLE && !frame_begin && rec_in_valid && kind == REC_MERGE;
      at_rename_act <= state == MERGE_RENAME_PAIR;
      at_link_act <= state == MERGE_LINK_PAIR;
      at_link_open <= group_open;
      at_join_load <= state == MERGE_JOIN_WAIT;
      at_acc_write <= state == MERGE_ACC_WAIT;
      at_group_issue <= state == MERGE_GROUP_WAIT || (state == MERGE_GROUP_ISSUE && !slot_free);
    end
  end

  // return_state only ever holds one of three states that have no decode, and from any such value the decodes
  // agree with the state a cycle later, also from the random state before the first reset
  state_decode : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                  return_state inside {MERGE_IDLE, MERGE_LINK_SELECT, MERGE_LINK_DONE}
                                  |=> (at_clear == (state == MERGE_CLEAR) && at_frag_beat == (state == MERGE_FRAG_BEAT)
                                          && at_frag_act == (state == MERGE_FRAG_ACT)
                                          && at_rename_look == (state == MERGE_RENAME_LOOK)
                                          && at_rename_act == (state == MERGE_RENAME_ACT)
                                          && at_link_act == (state == MERGE_LINK_ACT)
                                          && at_link_open == (state == MERGE_LINK_OPEN)
                                          && at_join_load == (state == MERGE_JOIN_LOAD)
                                          && at_acc_write == (state == MERGE_ACC_WRITE)
                                          && at_group_issue == (state == MERGE_GROUP_ISSUE)));

  // read_pending and write_select load every cycle, so the check starts on the second cycle out of reset
  word_read_after_write : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                           ##1 (read_pending -> (read_select & write_select) == '0));

  // piece writes: a new group's second piece takes its key in MERGE_LINK_OPEN, and a piece becomes valid when its
  // key is written
  always_ff @(posedge clk) begin
    if (rst) begin
      key_write <= '0;
      group_write <= '0;
    end else begin
      key_write <= '0;
      group_write <= '0;
      if (at_rename_act && hit_a && !hit_b) begin
        key_write <= lookup_match;
      end
      if (at_link_act && (group_open || ((hit_a != hit_b) && piece_one_free))) begin
        key_write <= PIECES'(1) << free_piece_low;
        group_write <= PIECES'(1) << free_piece_low;
      end
      if (group_open) begin
        group_write[free_piece_high] <= 1'b1;
      end
      if (at_link_open) begin
        key_write <= PIECES'(1) << free_piece_high;
      end
      if (at_join_load) begin
        group_write <= group_match;
      end
    end
  end

  // the write values are used only in the cycle after they are loaded, so they need no hold
  always_ff @(posedge merge_clk) begin
    write_key <= at_link_act && !hit_a ? key_a : key_b;
    if (at_join_load) begin
      write_group <= join_low;
    end else if (hit_a) begin
      write_group <= group_a;
    end else if (hit_b) begin
      write_group <= group_b;
    end else begin
      write_group <= free_group;
    end
  end

  for (genvar i = 0; i < PIECES; i++) begin : g_piece
    logic key_clock;
    logic group_clock;
    logic [KEY_BITS-1:0] key;
    logic [GROUP_BITS-1:0] group;

    lsd_clock_gate u_key_gate (
      .clk(clk),
      .enable(key_write[i]),
      .scan_en(scan_en),
      .gated_clk(key_clock)
    );

    lsd_clock_gate u_group_gate (
      .clk(clk),
      .enable(group_write[i]),
      .scan_en(scan_en),
      .gated_clk(group_clock)
    );

    always_ff @(posedge key_clock) begin
      key <= write_key;
    end

    always_ff @(posedge group_clock) begin
      group <= write_group;
    end

    assign piece_key[i] = key;
    assign piece_group[i] = group;
  end

  // valid pieces and groups; a write lands in the cycle after a state that is not idle, so the store clock runs
  always_comb begin
    piece_clear = '0;
    if ((at_frag_act && hit_a) || (at_rename_act && hit_a && hit_b)) begin
      piece_clear = lookup_match;
    end
  end

  always_ff @(posedge store_clock) begin
    if (at_clear) begin
      piece_valid <= '0;
      group_valid <= '0;
    end else begin
      piece_valid <= (piece_valid & ~piece_clear) | key_write;
      if (at_link_act && group_open) begin
        group_valid[free_group] <= 1'b1;
      end
      if (at_join_load) begin
        group_valid[join_high] <= 1'b0;
      end
      if (at_group_issue && slot_free) begin
        group_valid[read_group] <= 1'b0;
      end
    end
  end

endmodule
