module tracker
  import lsd_pkg::*;
  import track_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  frame_cfg_t frame_cfg,

  // edge stream
  input  logic edge_valid,
  output logic edge_ready,
  input  logic [1:0] edge_flag,
  input  logic [7:0] edge_bin,
  input  logic [COL_BITS-1:0] edge_col,
  input  logic [ROW_BITS-1:0] edge_row,
  input  logic edge_row_last,
  input  logic edge_end,
  input  logic edge_short,

  // labels of the previous row, u_rb_seg
  output logic label_enable,
  output logic label_write,
  output logic [7:0] label_address,
  output logic [63:0] label_write_data,
  input  logic [63:0] label_read_data,

  // segment table
  output logic [1:0] command_valid,
  output bank_cmd_t command [2],
  input  logic command_space,
  input  logic [MERGE_SLOTS-1:0] merge_done,
  output logic [MERGE_SLOTS-1:0] slot_busy,

  // row-end sweep and request order
  output logic job_start,
  output logic [ENTRIES-1:0] job_entries,
  output logic [ROW_BITS-1:0] job_row,
  output logic job_frame_end,
  output logic job_short,
  output logic job_overflow,
  input  logic sweep_idle,
  output logic [1:0] event_valid,
  output track_event_t event_data [2],
  input  logic event_space,

  output logic frame_overflow,
  output logic busy
);

  // stage registers

  logic s0_valid;
  beat_t s0_beat;
  logic s1_valid;
  beat_t s1_beat;
  logic s1_read;
  logic a1_valid;
  beat_t a1_beat;
  logic [1:0] a1_tracked;
  logic [BIN_BITS-1:0] a1_bin [2];
  logic [15:0] a1_low [2][4];
  logic [15:0] a1_high [2];
  logic a2_valid;
  beat_t a2_beat;
  seg_label_t a2_label [2];
  logic [1:0] a2_missed;
  logic [ENTRY_BITS-1:0] a2_missed_absorbed [2];
  logic [ENTRY_BITS-1:0] a2_missed_target [2];
  logic k2_valid;
  beat_t k2_beat;
  upper_t k2_upper [2];
  upper_t k2_right;
  logic l_valid;
  beat_t l_beat;
  upper_t l_upper [2];
  logic [3:0] l_near0;

  // the loop's merges twice: pair_cast for the pair alone, cast for the alias table and the stages behind
  merge_cast_t cast;
  merge_cast_t pair_cast;
  logic post_first;
  logic [3:0] command_count;

  // labels on their way into u_rb_seg
  typedef struct packed {
    logic [7:0] address;
    logic [63:0] data;
    logic [ROW_BITS-1:0] row;
    logic last;
  } label_write_t;

  // three words, so that the buffer's port serves reads and writes in either phase of the pairs
  label_write_t write_queue [3];
  logic [1:0] write_count;

  // control of the loop stage

  logic fire;
  logic row_end_step;
  logic final_row_step;
  logic frame_init;
  logic l_free;
  logic k2_move;
  logic a2_move;
  logic a1_move;
  logic s1_move;
  logic s0_move;
  logic command_room;
  logic [3:0] pushes;

  // a stage moves up when any stage above it is empty or the loop takes its pair
  assign k2_move = k2_valid && l_free;
  assign a2_move = a2_valid && (!k2_valid || l_free);
  assign a1_move = a1_valid && (!a2_valid || !k2_valid || l_free);
  assign s1_move = s1_valid && (!a1_valid || !a2_valid || !k2_valid || l_free);

  // input stage

  logic frame_open;
  logic overflow;
  logic overflow_clear;
  logic s0_reads;
  logic labels_ready;
  logic [ROW_BITS-1:0] written_row;
  logic written_any;
  logic written_full;
  logic [8:0] written_words;

  assign s0_reads = !s0_beat.marker && s0_beat.row != '0 && s0_beat.col[1:0] == 2'd0;

  // the previous row's word must be in u_rb_seg before it is read
  assign labels_ready = written_any
                        && ((written_row == s0_beat.row)
                            || (written_row == s0_beat.row - 12'd1
                                && (written_full || written_words > {1'b0, s0_beat.col[9:2]})));

  // the head pair reads u_rb_seg whenever it may, moving or not, so the buffer port does not wait on the
  // pipeline; a full label write queue takes the port first
  logic read_claim;

  assign read_claim = s0_valid && s0_reads && labels_ready && write_count != 2'd3;
  assign s0_move = s0_valid && (!s1_valid || s1_move) && (!s0_reads || read_claim);

  // two-beat input buffer, so that edge_ready comes straight from a register
  beat_t in_beat [2];
  beat_t edge_beat;
  logic [1:0] in_count;
  logic in_push;

  assign edge_ready = in_count != 2'd2;
  assign in_push = edge_valid && edge_ready;
  assign overflow_clear = in_push && !frame_open;
  assign s0_valid = in_count != '0;
  assign s0_beat = in_beat[0];

  always_comb begin
    edge_beat.marker = edge_end;
    edge_beat.short_frame = edge_short;
    edge_beat.row = edge_row;
    edge_beat.col = edge_col;
    edge_beat.row_last = edge_row_last;
    edge_beat.edges = edge_end ? 2'b00 : edge_flag;
    edge_beat.pixel_bins = edge_bin;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_count <= '0;
      frame_open <= 1'b0;
    end else begin
      in_count <= in_count + 2'(in_push) - 2'(s0_move);
      if (in_push) begin
        frame_open <= !edge_end;
      end
    end
    if (s0_move) begin
      in_beat[0] <= (in_count == 2'd2) ? in_beat[1] : edge_beat;
    end else if (in_count == '0) begin
      in_beat[0] <= edge_beat;
    end
    if (in_push && in_count - 2'(s0_move) == 2'd1) begin
      in_beat[1] <= edge_beat;
    end
  end

  // upper labels from u_rb_seg: columns col and col + 1 of the previous row

  logic [63:0] label_word;
  logic [63:0] label_hold;
  seg_label_t raw_label [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (s0_move) begin
      s1_valid <= 1'b1;
    end else if (s1_move) begin
      s1_valid <= 1'b0;
    end
    if (s0_move) begin
      s1_beat <= s0_beat;
      s1_read <= s0_reads;
    end else begin
      s1_read <= 1'b0;
    end
    if (s1_read) begin
      label_hold <= label_read_data;
    end
  end

  // the word arrives in the cycle after the read; the odd half is used by the next pair
  always_comb begin
    label_word = s1_read ? label_read_data : label_hold;
    for (int k = 0; k < 2; k++) begin
      raw_label[k] = label_word[(s1_beat.col[1] ? 32 : 0) + 16 * k +: 13];
      if (s1_beat.row == '0 || s1_beat.marker) begin
        raw_label[k] = '0;
      end
    end
  end

  // alias lookup from the registered label over two cycles: the raw read is registered with the merges that
  // the table had not yet taken, and both these and the next cycle's merges are applied on the way out of a2

  logic [ENTRY_BITS-1:0] alias_entry [2];
  merge_cast_t alias_missed;
  logic alias_release_valid;
  logic [ENTRIES-1:0] alias_release;
  logic repoint_wait;

  // the label's nibbles are decoded before a1, so that the table's select starts from registers
  logic [15:0] raw_low [2];
  logic [15:0] raw_high [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      raw_low[k] = 16'd1 << raw_label[k].entry[3:0];
      raw_high[k] = 16'd1 << raw_label[k].entry[7:4];
    end
  end

  seg_alias u_alias (
    .clk(clk),
    .rst(rst),
    .init(frame_init),
    .repoint_wait(repoint_wait),
    .cast(cast),
    .release_valid(alias_release_valid),
    .release_entries(alias_release),
    .read_low(a1_low),
    .read_high(a1_high),
    .read_entry(alias_entry),
    .read_missed(alias_missed)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      a1_valid <= 1'b0;
    end else if (s1_move) begin
      a1_valid <= 1'b1;
    end else if (a1_move) begin
      a1_valid <= 1'b0;
    end
    if (s1_move) begin
      a1_beat <= s1_beat;
      for (int k = 0; k < 2; k++) begin
        a1_tracked[k] <= raw_label[k].tracked;
        a1_bin[k] <= raw_label[k].bin;
      end
      for (int k = 0; k < 2; k++) begin
        for (int c = 0; c < 4; c++) begin
          a1_low[k][c] <= raw_low[k];
        end
      end
      a1_high <= raw_high;
    end
  end

  // the raw read is taken every cycle, so no load enable lies behind the table's select; a pair that waits in
  // a2 keeps its resolved entries in a2_label
  logic a2_fresh;
  logic [ENTRY_BITS-1:0] a2_read [2];
  logic [ENTRY_BITS-1:0] a2_entry [2];
  logic [ENTRY_BITS-1:0] missed_target0;
  logic [ENTRY_BITS-1:0] missed_target1;

  // the targets of the missed merges are carried through this cycle's merges in parallel with the compares
  always_comb begin
    missed_target0 = follow_entry(a2_missed_target[0], cast);
    missed_target1 = follow_entry(a2_missed_target[1], cast);
    for (int k = 0; k < 2; k++) begin
      if (!a2_fresh) begin
        a2_entry[k] = follow_entry(a2_label[k].entry, cast);
      end else if (a2_missed[0] && a2_read[k] == a2_missed_absorbed[0]) begin
        a2_entry[k] = missed_target0;
      end else if (a2_missed[1] && a2_read[k] == a2_missed_absorbed[1]) begin
        a2_entry[k] = missed_target1;
      end else begin
        a2_entry[k] = follow_entry(a2_read[k], cast);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a2_valid <= 1'b0;
      a2_fresh <= 1'b0;
    end else begin
      if (a1_move) begin
        a2_valid <= 1'b1;
      end else if (a2_move) begin
        a2_valid <= 1'b0;
      end
      a2_fresh <= a1_move;
    end
    a2_read <= alias_entry;
    a2_missed <= {alias_missed.valid1, alias_missed.valid0};
    a2_missed_absorbed[0] <= alias_missed.absorbed0;
    a2_missed_absorbed[1] <= alias_missed.absorbed1;
    a2_missed_target[0] <= alias_missed.target0;
    a2_missed_target[1] <= alias_missed.target1;
    if (a1_move) begin
      a2_beat <= a1_beat;
    end
    for (int k = 0; k < 2; k++) begin
      if (a1_move) begin
        a2_label[k].tracked <= a1_tracked[k];
        a2_label[k].bin <= a1_bin[k];
      end
      a2_label[k].entry <= a2_entry[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      k2_valid <= 1'b0;
    end else if (a2_move) begin
      k2_valid <= 1'b1;
    end else if (k2_move) begin
      k2_valid <= 1'b0;
    end
    if (a2_move) begin
      k2_beat <= a2_beat;
    end
    for (int k = 0; k < 2; k++) begin
      if (a2_move) begin
        k2_upper[k].tracked <= a2_label[k].tracked;
        k2_upper[k].bin <= a2_label[k].bin;
        k2_upper[k].entry <= a2_entry[k];
      end else begin
        k2_upper[k].entry <= follow_entry(k2_upper[k].entry, cast);
      end
    end
    // a copy of column col + 2 for the pair's window, which compares it with every other slot
    if (a2_move) begin
      k2_right.tracked <= a2_label[0].tracked;
      k2_right.bin <= a2_label[0].bin;
      k2_right.entry <= a2_entry[0];
    end else begin
      k2_right.entry <= follow_entry(k2_upper[0].entry, cast);
    end
  end

  // loop stage: one pair a cycle

  logic left_tracked;
  logic [BIN_BITS-1:0] left_bin;
  logic [ENTRY_BITS-1:0] left_entry;
  logic left_fresh;
  upper_t previous_upper;
  upper_t window [4];
  pixel_result_t result0;
  pixel_result_t result1;
  merge_cast_t cast_next;
  logic [1:0] take;

  logic [ENTRY_BITS-1:0] head0;
  logic [ENTRY_BITS-1:0] head1;
  logic [1:0] available;
  logic view_ready;
  logic append_done;
  logic [ENTRIES-1:0] release_next;
  logic list_ready;
  logic [ENTRY_BITS+1:0] list_count;
  logic [ENTRIES-1:0] list_pending;
  logic list_append;
  logic [ENTRY_BITS-1:0] list_entry;

  assign window[0] = previous_upper;
  assign window[1] = l_upper[0];
  assign window[2] = l_upper[1];
  assign window[3] = k2_right;

  track_pair u_pair (
    .tolerance(frame_cfg.tolerance),
    .beat(l_beat),
    .near0(l_near0),
    .left_tracked(left_tracked),
    .left_entry(left_entry),
    .left_fresh(left_fresh),
    .upper(window),
    .cast(pair_cast),
    .head0(head0),
    .head1(head1),
    .available(available),
    .result0(result0),
    .result1(result1),
    .cast_out(cast_next),
    .take(take)
  );

  seg_free_list u_free (
    .clk(clk),
    .rst(rst),
    .init(frame_init),
    .head0(head0),
    .head1(head1),
    .available(available),
    .view_ready(view_ready),
    .take(fire ? take : 2'd0),
    .row_end(row_end_step),
    .next_release(release_next),
    .append_done(append_done),
    .release_valid(alias_release_valid),
    .release_entries(alias_release),
    .list_ready(list_ready),
    .list_count(list_count),
    .list_pending(list_pending),
    .list_append(list_append),
    .list_entry(list_entry)
  );

  // rows and frame ends
  logic row_active;
  logic [ROW_BITS-1:0] active_row;
  logic frame_wait;
  logic need_row_end;
  logic label_space;

  assign need_row_end = l_valid && row_active && (l_beat.marker || l_beat.col == '0);

  assign fire = l_valid && !l_beat.marker && !need_row_end && !frame_wait && (l_beat.row_last || k2_valid)
                && command_room && view_ready && event_space && label_space && !repoint_wait;

  logic post_valid;

  assign post_valid = post_first || command_count != '0;

  assign row_end_step = need_row_end && !frame_wait && !post_valid && sweep_idle && append_done && event_space;
  // the end marker carries the final row: it closes every open entry once the last pixel row has ended
  assign final_row_step = l_valid && l_beat.marker && !row_active && !frame_wait && !post_valid && sweep_idle
                          && event_space;
  assign frame_init = frame_wait && sweep_idle && write_count == '0;
  assign l_free = !l_valid || fire || frame_init;

  // bin tests of pixel 0, made as the pair enters the loop stage; both outcomes of fire are tested, and fire
  // only selects
  logic [BIN_BITS-1:0] k2_bin0;
  logic [3:0] k2_near0;
  logic [1:0] near_fired;
  logic [1:0] near_held;

  always_comb begin
    k2_bin0 = k2_beat.pixel_bins[BIN_BITS-1:0];
    near_fired[0] = aligned(k2_bin0, l_beat.pixel_bins[2*BIN_BITS-1:BIN_BITS], frame_cfg.tolerance);
    near_fired[1] = aligned(k2_bin0, l_upper[1].bin, frame_cfg.tolerance);
    near_held[0] = aligned(k2_bin0, left_bin, frame_cfg.tolerance);
    near_held[1] = aligned(k2_bin0, previous_upper.bin, frame_cfg.tolerance);
    k2_near0[1:0] = fire ? near_fired : near_held;
    k2_near0[2] = aligned(k2_bin0, k2_upper[0].bin, frame_cfg.tolerance);
    k2_near0[3] = aligned(k2_bin0, k2_upper[1].bin, frame_cfg.tolerance);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l_valid <= 1'b0;
    end else if (k2_move) begin
      l_valid <= 1'b1;
    end else if (fire || frame_init) begin
      l_valid <= 1'b0;
    end
    if (k2_move) begin
      l_beat <= k2_beat;
      l_near0 <= k2_near0;
    end
    for (int k = 0; k < 2; k++) begin
      if (k2_move) begin
        l_upper[k].tracked <= k2_upper[k].tracked;
        l_upper[k].bin <= k2_upper[k].bin;
        l_upper[k].entry <= follow_entry(k2_upper[k].entry, cast);
      end else begin
        l_upper[k].entry <= follow_entry(l_upper[k].entry, cast);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      left_tracked <= result1.tracked;
      left_bin <= l_beat.pixel_bins[2*BIN_BITS-1:BIN_BITS];
      left_entry <= result1.entry;
      left_fresh <= result1.fresh;
      previous_upper.tracked <= l_upper[1].tracked;
      previous_upper.bin <= l_upper[1].bin;
      previous_upper.entry <= follow_entry(l_upper[1].entry, cast);
    end else begin
      previous_upper.entry <= follow_entry(previous_upper.entry, cast);
    end
    if (rst) begin
      cast <= '0;
      pair_cast <= '0;
    end else if (fire) begin
      cast <= cast_next;
      pair_cast <= cast_next;
    end else begin
      cast <= '0;
      pair_cast <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_active <= 1'b0;
      frame_wait <= 1'b0;
    end else begin
      if (fire && l_beat.col == '0) begin
        row_active <= 1'b1;
      end else if (row_end_step) begin
        row_active <= 1'b0;
      end
      if (final_row_step) begin
        frame_wait <= 1'b1;
      end else if (frame_init) begin
        frame_wait <= 1'b0;
      end
    end
    if (fire && l_beat.col == '0) begin
      active_row <= l_beat.row;
    end
  end

  // post stage: table commands, vectors, labels and events of the pair, one cycle after the loop
  beat_t post_beat;
  pixel_result_t post0;
  pixel_result_t post1;

  logic [ENTRIES-1:0] open_set;
  logic [ENTRIES-1:0] extended;
  logic [ENTRIES-1:0] absorbed;
  logic [ENTRIES-1:0] touched;

  always_ff @(posedge clk) begin
    if (rst) begin
      post_first <= 1'b0;
    end else begin
      post_first <= fire;
    end
    if (fire) begin
      post_beat <= l_beat;
      post0 <= result0;
      post1 <= result1;
    end
  end

  // commands of the pair in order; one command for both pixels when they update one entry
  localparam int COMMAND_DEPTH = 12;

  bank_cmd_t pair_command [4];
  logic [3:0] pair_pending;
  logic pair_same;
  logic [1:0] touch0;
  logic [1:0] touch1;

  assign touch0 = {1'b0, post_beat.col == '0};
  assign touch1 = {post_beat.row_last, 1'b0};

  always_comb begin
    pair_same = post1.tracked && post0.tracked && post0.entry == post1.entry;
    for (int k = 0; k < 4; k++) begin
      pair_command[k] = '0;
      pair_command[k].y = post_beat.row;
    end
    pair_command[0].kind = CMD_MERGE;
    pair_command[0].entry = post0.absorbed;
    pair_command[0].x = {cast.target0, SLOT_BITS'(0)};
    pair_command[1].kind = CMD_PIXEL;
    pair_command[1].entry = post0.entry;
    pair_command[1].open = post0.opened;
    pair_command[1].pair = pair_same;
    pair_command[1].x = post_beat.col;
    pair_command[1].bin = post_beat.pixel_bins[BIN_BITS-1:0];
    pair_command[1].touch = pair_same ? (touch0 | touch1) : touch0;
    pair_command[2].kind = CMD_MERGE;
    pair_command[2].entry = post1.absorbed;
    pair_command[2].x = {post1.entry, SLOT_BITS'(0)};
    pair_command[3].kind = CMD_PIXEL;
    pair_command[3].entry = post1.entry;
    pair_command[3].open = post1.opened;
    pair_command[3].x = {post_beat.col[COL_BITS-1:1], 1'b1};
    pair_command[3].bin = post_beat.pixel_bins[2*BIN_BITS-1:BIN_BITS];
    pair_command[3].touch = touch1;
    pair_pending = {post1.tracked && !pair_same, post1.merged, post0.tracked, post0.merged};
    if (!post_first) begin
      pair_pending = '0;
    end
  end

  // command queue toward the banks, head at slot 0
  bank_cmd_t command_queue [COMMAND_DEPTH];
  bank_cmd_t command_queue_next [COMMAND_DEPTH];
  logic [1:0] issue_count;

  // a fired pair pushes up to four commands a cycle later, on top of the four of the pair before
  assign command_room = command_count <= 4'(COMMAND_DEPTH - 8);

  // each command's place before the issue, and for each issue count the source of every slot, from registers
  // only; the issue count then picks one set of selects
  logic [COMMAND_DEPTH+1:0] place [4];
  logic [3:0] filled;
  logic [COMMAND_DEPTH-1:0] keep_by_issue [3];
  logic [3:0] push_by_issue [3][COMMAND_DEPTH];
  logic [2:0] keep_select [COMMAND_DEPTH];
  logic [3:0] push_select [COMMAND_DEPTH];

  always_comb begin
    pushes = '0;
    for (int c = 0; c < 4; c++) begin
      filled = command_count + pushes;
      place[c] = '0;
      if (pair_pending[c]) begin
        place[c][filled] = 1'b1;
        pushes = pushes + 4'd1;
      end
    end
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < COMMAND_DEPTH; k++) begin
        for (int c = 0; c < 4; c++) begin
          push_by_issue[i][k][c] = place[c][k + i];
        end
        keep_by_issue[i][k] = push_by_issue[i][k] == '0;
      end
    end
    for (int k = 0; k < COMMAND_DEPTH; k++) begin
      keep_select[k] = '0;
      push_select[k] = '0;
      for (int i = 0; i < 3; i++) begin
        if (issue_count == 2'(i)) begin
          keep_select[k][i] = keep_by_issue[i][k];
          push_select[k] = push_by_issue[i][k];
        end
      end
      command_queue_next[k] = '0;
      for (int i = 0; i < 3; i++) begin
        if (keep_select[k][i] && k + i < COMMAND_DEPTH) begin
          command_queue_next[k] = command_queue_next[k] | command_queue[k + i];
        end
      end
      for (int c = 0; c < 4; c++) begin
        if (push_select[k][c]) begin
          command_queue_next[k] = command_queue_next[k] | pair_command[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    command_queue <= command_queue_next;
    if (rst) begin
      command_count <= '0;
    end else begin
      command_count <= command_count + pushes - {2'd0, issue_count};
    end
  end

  // merge slots: sums of an absorbed entry on their way to the survivor
  logic [ENTRY_BITS-1:0] slot_dest [MERGE_SLOTS];
  logic [MERGE_SLOTS-1:0] slot_taken;

  always_comb begin
    logic [MERGE_SLOTS-1:0] free_slots;
    logic stop;
    logic blocked;
    logic found;
    logic [SLOT_BITS-1:0] slot;
    blocked = 1'b0;
    found = 1'b0;
    slot = '0;
    issue_count = '0;
    slot_taken = '0;
    free_slots = ~slot_busy;
    stop = !command_space;
    command_valid = '0;
    for (int k = 0; k < 2; k++) begin
      command[k] = command_queue[k];
    end
    for (int c = 0; c < 2; c++) begin
      if (4'(c) < command_count && !stop) begin
        if (command_queue[c].kind == CMD_MERGE) begin
          blocked = 1'b0;
          for (int s = 0; s < MERGE_SLOTS; s++) begin
            if (slot_busy[s] && slot_dest[s] == command_queue[c].entry) begin
              blocked = 1'b1;
            end
          end
          // an entry that takes merged sums in this cycle is not absorbed before they arrive
          if (c == 1 && command_valid[0] && command_queue[0].kind == CMD_MERGE
              && command_dest(command_queue[0]) == command_queue[1].entry) begin
            blocked = 1'b1;
          end
          found = 1'b0;
          slot = '0;
          for (int s = MERGE_SLOTS - 1; s >= 0; s--) begin
            if (free_slots[s]) begin
              found = 1'b1;
              slot = SLOT_BITS'(s);
            end
          end
          if (blocked || !found) begin
            stop = 1'b1;
          end else begin
            free_slots[slot] = 1'b0;
            slot_taken[slot] = 1'b1;
            command[c].x[SLOT_BITS-1:0] = slot;
            command_valid[c] = 1'b1;
            issue_count = issue_count + 2'd1;
          end
        end else begin
          command_valid[c] = 1'b1;
          issue_count = issue_count + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= '0;
    end else begin
      slot_busy <= (slot_busy & ~merge_done) | slot_taken;
    end
    for (int k = 0; k < 2; k++) begin
      if (command_valid[k] && command[k].kind == CMD_MERGE) begin
        slot_dest[command_slot(command[k])] <= command_dest(command[k]);
      end
    end
  end

  // entry sets, applied in pixel order
  logic [ENTRIES-1:0] open_next;
  logic [ENTRIES-1:0] extended_next;
  logic [ENTRIES-1:0] absorbed_next;
  logic [ENTRIES-1:0] touched_next;
  logic merge_touch0;
  logic merge_touch1;
  logic [ENTRIES-1:0] closing;


  // touch flags: every read is made at once, then applied pixel by pixel
  logic touched_absorbed0;
  logic touched_entry0;
  logic touched_absorbed1;
  logic touched_entry1;
  logic pixel_touch0;
  logic pixel_touch1;
  logic after0_entry0;
  logic after0_absorbed1;
  logic after0_entry1;
  logic after1_entry1;

  always_comb begin
    touched_absorbed0 = touched[post0.absorbed];
    touched_entry0 = touched[post0.entry];
    touched_absorbed1 = touched[post1.absorbed];
    touched_entry1 = touched[post1.entry];
    pixel_touch0 = post_beat.col == '0;
    pixel_touch1 = post_beat.row_last;

    after0_entry0 = post0.opened ? pixel_touch0 : (touched_entry0 | (post0.merged && touched_absorbed0) | pixel_touch0);
    after0_absorbed1 = (post0.tracked && post1.absorbed == post0.entry) ? after0_entry0 : touched_absorbed1;
    after0_entry1 = (post0.tracked && post1.entry == post0.entry) ? after0_entry0 : touched_entry1;
    after1_entry1 = post1.opened ? pixel_touch1 : (after0_entry1 | (post1.merged && after0_absorbed1) | pixel_touch1);
    merge_touch0 = post0.merged && touched_absorbed0;
    merge_touch1 = post1.merged && after0_absorbed1;

    open_next = open_set;
    extended_next = extended;
    absorbed_next = absorbed;
    touched_next = touched;
    if (post0.merged) begin
      open_next[post0.absorbed] = 1'b0;
      absorbed_next[post0.absorbed] = 1'b1;
    end
    if (post0.tracked) begin
      extended_next[post0.entry] = 1'b1;
      open_next[post0.entry] = 1'b1;
      touched_next[post0.entry] = after0_entry0;
    end
    if (post1.merged) begin
      open_next[post1.absorbed] = 1'b0;
      absorbed_next[post1.absorbed] = 1'b1;
    end
    if (post1.tracked) begin
      extended_next[post1.entry] = 1'b1;
      open_next[post1.entry] = 1'b1;
      touched_next[post1.entry] = after1_entry1;
    end
  end

  assign closing = l_beat.marker && !row_active ? open_set : (open_set & ~extended);
  assign release_next = closing | absorbed;

  always_ff @(posedge clk) begin
    if (rst || frame_init) begin
      open_set <= '0;
      extended <= '0;
      absorbed <= '0;
      touched <= '0;
    end else if (post_first) begin
      open_set <= open_next;
      extended <= extended_next;
      absorbed <= absorbed_next;
      touched <= touched_next;
    end else if (row_end_step || final_row_step) begin
      open_set <= open_set & ~closing;
      extended <= '0;
      absorbed <= '0;
    end
  end

  // overflow: an edge pixel left untracked
  always_ff @(posedge clk) begin
    if (rst || overflow_clear) begin
      overflow <= 1'b0;
    end else if (post_first && ((post_beat.edges[0] && !post0.tracked) || (post_beat.edges[1] && !post1.tracked))) begin
      overflow <= 1'b1;
    end
  end

  assign frame_overflow = overflow;

  // contacts of the row record: the first column follows every later merge of the row
  seg_label_t first_label;
  seg_label_t last_label;

  always_ff @(posedge clk) begin
    if (post_first && post_beat.col == '0) begin
      first_label.tracked <= post0.tracked;
      first_label.bin <= post0.tracked ? post_beat.pixel_bins[BIN_BITS-1:0] : '0;
      first_label.entry <= post0.tracked ? follow_entry(post0.entry, cast) : '0;
    end else if (first_label.tracked) begin
      first_label.entry <= follow_entry(first_label.entry, cast);
    end
    if (post_first && post_beat.row_last) begin
      last_label.tracked <= post1.tracked;
      last_label.bin <= post1.tracked ? post_beat.pixel_bins[2*BIN_BITS-1:BIN_BITS] : '0;
      last_label.entry <= post1.tracked ? post1.entry : '0;
    end
  end

  // events: merges of entries that touched a boundary column, and the row record
  always_comb begin
    event_valid = '0;
    for (int k = 0; k < 2; k++) begin
      event_data[k] = '0;
    end
    if (row_end_step) begin
      event_valid[0] = 1'b1;
      event_data[0].row_event = 1'b1;
      event_data[0].row = active_row;
      event_data[0].first = first_label;
      event_data[0].last = last_label;
    end else if (final_row_step) begin
      event_valid[0] = 1'b1;
      event_data[0].row_event = 1'b1;
      event_data[0].row = l_beat.row;
    end else if (post_first) begin
      event_valid = {merge_touch1, merge_touch0};
      event_data[0].row = post_beat.row;
      event_data[0].absorbed = post0.absorbed;
      event_data[0].survivor = post0.entry;
      event_data[1].row = post_beat.row;
      event_data[1].absorbed = post1.absorbed;
      event_data[1].survivor = post1.entry;
      if (!merge_touch0) begin
        event_data[0] = event_data[1];
        event_valid = {1'b0, merge_touch1};
      end
    end
  end

  // sweep of the closing entries
  always_comb begin
    job_start = row_end_step || final_row_step;
    job_entries = closing;
    job_row = row_end_step ? active_row : l_beat.row;
    job_frame_end = final_row_step;
    job_short = final_row_step && l_beat.short_frame;
    job_overflow = overflow;
  end

  // labels of this row into u_rb_seg, four columns a word

  logic [31:0] half_word;
  logic push_word;
  label_write_t word_in;
  logic [15:0] label0;
  logic [15:0] label1;
  logic write_now;

  always_comb begin
    label0 = '0;
    label1 = '0;
    if (post0.tracked) begin
      label0 = {3'd0, 1'b1, post_beat.pixel_bins[BIN_BITS-1:0], post0.entry};
    end
    if (post1.tracked) begin
      label1 = {3'd0, 1'b1, post_beat.pixel_bins[2*BIN_BITS-1:BIN_BITS], post1.entry};
    end
    push_word = post_first && (post_beat.col[1] || post_beat.row_last);
    word_in.address = post_beat.col[9:2];
    word_in.row = post_beat.row;
    word_in.last = post_beat.row_last;
    word_in.data = post_beat.col[1] ? {label1, label0, half_word} : {32'd0, label1, label0};
  end

  // a fired pair pushes its word a cycle later, so room is counted with the push in flight
  assign label_space = write_count <= 2'd1 || (write_count == 2'd2 && !push_word);
  assign write_now = write_count != '0 && !read_claim;

  always_ff @(posedge clk) begin
    if (post_first && !post_beat.col[1]) begin
      half_word <= {label1, label0};
    end
    if (rst) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + 2'(push_word) - 2'(write_now);
    end
    if (write_now) begin
      write_queue[0] <= write_queue[1];
      write_queue[1] <= write_queue[2];
    end
    if (push_word) begin
      write_queue[write_count - 2'(write_now)] <= word_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_init) begin
      written_any <= 1'b0;
      written_full <= 1'b0;
    end else if (write_now) begin
      written_any <= 1'b1;
      written_full <= write_queue[0].last;
      written_row <= write_queue[0].row;
      written_words <= {1'b0, write_queue[0].address} + 9'd1;
    end
  end

  assign label_enable = read_claim || write_now;
  assign label_write = !read_claim;
  assign label_address = read_claim ? s0_beat.col[9:2] : write_queue[0].address;
  assign label_write_data = write_queue[0].data;

  assign busy = s0_valid || s1_valid || a1_valid || a2_valid || k2_valid || l_valid || post_valid
                || post_first || write_count != '0 || !append_done || frame_wait || cast.valid0 || cast.valid1;

  // no merge names an entry that is not open, and no update goes to an entry that is not open
  logic [ENTRIES-1:0] open_mid;

  always_comb begin
    open_mid = open_set;
    if (post0.merged) begin
      open_mid[post0.absorbed] = 1'b0;
    end
    if (post0.opened) begin
      open_mid[post0.entry] = 1'b1;
    end
  end

  // The checks below start on the sixth cycle out of reset, past the random start, since the stripe's reset
  // acts from edge 6 of the first reset (Interface specification, Resets), and no pair reaches the loop sooner.

  // no entry is on the free list twice: every entry is free, open, absorbed in this row, or opened by the pair
  // in the post stage, once. The final row's closing entries are out of every set until the frame start.
  list_whole: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                               ##5 (list_ready && ~frame_wait
                                    -> 32'(list_count) + $countones(list_pending) + $countones(open_set)
                                       + $countones(absorbed) + 32'(post_first && post0.opened)
                                       + 32'(post_first && post1.opened) == ENTRIES));
  append_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                ##5 (list_append -> ~open_set[list_entry] && ~absorbed[list_entry]));

  same_right: assert property (@(posedge clk) disable iff (rst !== 1'b0) ##5 (k2_valid -> k2_right == k2_upper[0]));

  // a resolved upper label names an entry opened in an earlier row and still open once this cycle's merges
  // are applied: a merge lost between the alias read and its use would leave it on an absorbed entry
  for (genvar k = 0; k < 2; k++) begin : g_resolved
    read_one_hot: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                   ##5 (a1_move -> $onehot(a1_low[k][0]) && $onehot(a1_high[k])
                                                   && a1_low[k][1] == a1_low[k][0] && a1_low[k][2] == a1_low[k][0]
                                                   && a1_low[k][3] == a1_low[k][0]));
    resolved_a2: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                  ##5 (a2_move && a2_label[k].tracked -> open_set[a2_entry[k]]));
    resolved_k2: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                  ##5 (k2_move && k2_upper[k].tracked
                                       -> open_set[follow_entry(k2_upper[k].entry, cast)]));
  end

  merged_open0: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                 ##5 (post_first && post0.merged -> open_set[post0.absorbed] && open_set[post0.entry]));
  tracked_open0: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                  ##5 (post_first && post0.tracked -> open_set[post0.entry] != post0.opened));
  merged_open1: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                 ##5 (post_first && post1.merged -> open_mid[post1.absorbed] && open_mid[post1.entry]));
  tracked_open1: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                  ##5 (post_first && post1.tracked -> open_mid[post1.entry] != post1.opened));

endmodule
