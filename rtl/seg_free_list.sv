module seg_free_list
  import lsd_pkg::*;
  import track_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // frame start: entries 0 to 255 in order
  input  logic init,

  // the two entries at the head, and how many there are (0, 1, 2 or more)
  output logic [ENTRY_BITS-1:0] head0,
  output logic [ENTRY_BITS-1:0] head1,
  output logic [1:0] available,
  output logic view_ready,

  // entries opened by the pair in the loop this cycle
  input  logic [1:0] take,

  // end of row: the appended entries become visible, and the next set starts to be appended
  input  logic row_end,
  input  logic [ENTRIES-1:0] next_release,
  output logic append_done,
  output logic release_valid,
  output logic [ENTRIES-1:0] release_entries,

  // contents for the tracker's assertions: entries in the list, entries still to be appended, and the
  // append of this cycle
  output logic list_ready,
  output logic [ENTRY_BITS+1:0] list_count,
  output logic [ENTRIES-1:0] list_pending,
  output logic list_append,
  output logic [ENTRY_BITS-1:0] list_entry
);

  localparam int HEAD_SLOTS = 4;

  // the frame start clears the list a cycle later, from a register, so that reset and init fan out from one
  // flop; the list shows no entries meanwhile
  logic clear;

  always_ff @(posedge clk) begin
    clear <= rst || init;
  end

  // entries by position, even and odd positions apart so that two neighbours come from two smaller selects;
  // a position not yet written in this frame holds its own number
  logic [ENTRY_BITS-1:0] fifo_even [ENTRIES/2];
  logic [ENTRY_BITS-1:0] fifo_odd [ENTRIES/2];
  logic wrapped;
  logic [ENTRY_BITS-1:0] read_pointer;
  logic [ENTRY_BITS-2:0] even_pointer;
  logic visible_any;
  logic [ENTRY_BITS-1:0] write_pointer;
  logic [ENTRY_BITS:0] visible_count;
  logic [ENTRY_BITS:0] hidden_count;

  logic [ENTRY_BITS-1:0] head [HEAD_SLOTS];
  logic [2:0] head_count;

  logic [ENTRIES-1:0] append_pending;
  logic [ENTRIES-1:0] append_set;
  logic [3:0] group;

  // refill of the head slots
  logic [ENTRY_BITS-1:0] refill0;
  logic [ENTRY_BITS-1:0] refill1;
  logic [ENTRY_BITS-1:0] head_next [HEAD_SLOTS];

  logic [ENTRY_BITS-2:0] even_address;
  logic [ENTRY_BITS-2:0] odd_address;
  logic [ENTRY_BITS-1:0] even_word;
  logic [ENTRY_BITS-1:0] odd_word;
  logic even_written;
  logic odd_written;

  // the even position at or after the read pointer, and whether the two positions at the pointer were written
  // in this frame, have registers of their own, so that only the select lies before the refill
  always_comb begin
    odd_address = read_pointer[ENTRY_BITS-1:1];
    even_address = even_pointer;
    even_word = fifo_even[even_address];
    odd_word = fifo_odd[odd_address];
    if (!even_written) begin
      even_word = {even_address, 1'b0};
    end
    if (!odd_written) begin
      odd_word = {odd_address, 1'b1};
    end
    refill0 = read_pointer[0] ? odd_word : even_word;
    refill1 = read_pointer[0] ? even_word : odd_word;
  end

  // the pointer, the visible count and the written flags after each step of 0, 1 or 2 entries, formed in
  // parallel; a position counts as written from the cycle after its append
  logic [ENTRY_BITS-1:0] pointer_by_step [3];
  logic [ENTRY_BITS-2:0] even_by_step [3];
  logic [ENTRY_BITS-2:0] odd_by_step [3];
  logic [ENTRY_BITS:0] visible_by_step [3];
  logic [ENTRY_BITS:0] row_end_by_step [3];
  logic [2:0] even_written_by_step;
  logic [2:0] odd_written_by_step;

  always_comb begin
    even_by_step = '{even_pointer, odd_address + 7'd1, even_pointer + 7'd1};
    odd_by_step = '{odd_address, even_pointer, odd_address + 7'd1};
    for (int d = 0; d < 3; d++) begin
      pointer_by_step[d] = read_pointer + 8'(d);
      visible_by_step[d] = visible_count - 9'(d);
      row_end_by_step[d] = visible_count + hidden_count - 9'(d);
      if (append_valid) begin
        even_written_by_step[d] = wrapped || write_pointer == '1 || {even_by_step[d], 1'b0} <= write_pointer;
        odd_written_by_step[d] = wrapped || write_pointer == '1 || {odd_by_step[d], 1'b1} <= write_pointer;
      end else begin
        even_written_by_step[d] = wrapped || {even_by_step[d], 1'b0} < write_pointer;
        odd_written_by_step[d] = wrapped || {odd_by_step[d], 1'b1} < write_pointer;
      end
    end
  end

  // the outcome of every take count is formed from registers, and the loop's take only selects among them
  logic [ENTRY_BITS-1:0] head_by_take [3][HEAD_SLOTS];
  logic [2:0] count_by_take [3];
  logic [1:0] moved_by_take [3];
  logic [ENTRY_BITS-1:0] pointer_by_take [3];
  logic [ENTRY_BITS-2:0] even_by_take [3];
  logic [ENTRY_BITS:0] visible_by_take [3];
  logic [2:0] any_by_take;
  logic [2:0] even_written_by_take;
  logic [2:0] odd_written_by_take;
  logic [ENTRY_BITS:0] visible_at_row_end;
  logic any_at_row_end;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      logic [2:0] kept_t;
      logic [2:0] room_t;
      logic [ENTRY_BITS-1:0] shifted_t [HEAD_SLOTS];
      kept_t = head_count - 3'(t);
      room_t = 3'(HEAD_SLOTS) - kept_t;
      if (!visible_any || room_t == '0) begin
        moved_by_take[t] = 2'd0;
      end else if (visible_count == 9'd1 || room_t == 3'd1) begin
        moved_by_take[t] = 2'd1;
      end else begin
        moved_by_take[t] = 2'd2;
      end
      case (t)
        1: shifted_t = '{head[1], head[2], head[3], refill1};
        2: shifted_t = '{head[2], head[3], refill1, refill1};
        default: shifted_t = head;
      endcase
      for (int k = 0; k < HEAD_SLOTS; k++) begin
        if (k == int'(kept_t)) begin
          head_by_take[t][k] = refill0;
        end else if (k == int'(kept_t) + 1) begin
          head_by_take[t][k] = refill1;
        end else begin
          head_by_take[t][k] = shifted_t[k];
        end
      end
      count_by_take[t] = kept_t + {1'b0, moved_by_take[t]};
      pointer_by_take[t] = pointer_by_step[moved_by_take[t]];
      even_by_take[t] = even_by_step[moved_by_take[t]];
      visible_by_take[t] = visible_by_step[moved_by_take[t]];
      any_by_take[t] = visible_count != 9'(moved_by_take[t]);
      even_written_by_take[t] = even_written_by_step[moved_by_take[t]];
      odd_written_by_take[t] = odd_written_by_step[moved_by_take[t]];
    end
    head_next = head_by_take[take == 2'd3 ? 2 : take];
  end

  // the loop takes no entry in a row end step
  always_comb begin
    visible_at_row_end = row_end_by_step[moved_by_take[0]];
    any_at_row_end = visible_at_row_end != '0;
  end

  // ascending scan of the entries to append, one a cycle
  logic [15:0] group_bits;
  logic [3:0] lowest;
  logic group_empty;
  logic append_valid;
  logic [ENTRY_BITS-1:0] append_entry;

  always_comb begin
    group_bits = append_pending[{group, 4'd0} +: 16];
    group_empty = group_bits == '0;
    lowest = '0;
    for (int b = 15; b >= 0; b--) begin
      if (group_bits[b]) begin
        lowest = 4'(b);
      end
    end
    append_valid = !group_empty;
    append_entry = {group, lowest};
  end

  assign append_done = append_pending == '0;

  // each position is written when the append pointer selects it
  logic append_write;

  assign append_write = append_valid && !clear;

  for (genvar k = 0; k < ENTRIES / 2; k++) begin : g_position
    logic [ENTRY_BITS-1:0] even_entry;
    logic [ENTRY_BITS-1:0] odd_entry;

    always_ff @(posedge clk) begin
      if (append_write && write_pointer == ENTRY_BITS'(2 * k)) begin
        even_entry <= append_entry;
      end
    end

    always_ff @(posedge clk) begin
      if (append_write && write_pointer == ENTRY_BITS'(2 * k + 1)) begin
        odd_entry <= append_entry;
      end
    end

    assign fifo_even[k] = even_entry;
    assign fifo_odd[k] = odd_entry;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int k = 0; k < HEAD_SLOTS; k++) begin
        head[k] <= ENTRY_BITS'(k);
      end
      head_count <= 3'(HEAD_SLOTS);
      read_pointer <= ENTRY_BITS'(HEAD_SLOTS);
      even_pointer <= (ENTRY_BITS-1)'(HEAD_SLOTS / 2);
      even_written <= 1'b0;
      odd_written <= 1'b0;
      visible_any <= 1'b1;
      write_pointer <= '0;
      wrapped <= 1'b0;
      visible_count <= 9'(ENTRIES - HEAD_SLOTS);
      hidden_count <= '0;
      append_pending <= '0;
      append_set <= '0;
      group <= '0;
    end else begin
      head <= head_next;
      head_count <= count_by_take[take == 2'd3 ? 2 : take];
      read_pointer <= pointer_by_take[take == 2'd3 ? 2 : take];
      even_pointer <= even_by_take[take == 2'd3 ? 2 : take];
      even_written <= even_written_by_take[take == 2'd3 ? 2 : take];
      odd_written <= odd_written_by_take[take == 2'd3 ? 2 : take];
      if (append_valid) begin
        write_pointer <= write_pointer + 8'd1;
        if (write_pointer == '1) begin
          wrapped <= 1'b1;
        end
        append_pending[append_entry] <= 1'b0;
      end else if (group != 4'd15) begin
        group <= group + 4'd1;
      end
      if (row_end) begin
        visible_count <= visible_at_row_end;
        visible_any <= any_at_row_end;
        hidden_count <= '0;
        append_pending <= next_release;
        append_set <= next_release;
        group <= '0;
      end else begin
        visible_count <= visible_by_take[take == 2'd3 ? 2 : take];
        visible_any <= any_by_take[take == 2'd3 ? 2 : take];
        hidden_count <= hidden_count + {8'd0, append_valid};
      end
    end
  end

  assign head0 = head[0];
  assign head1 = head[1];
  assign available = (head_count >= 3'd2) ? 2'd2 : head_count[1:0];
  assign view_ready = !clear && (head_count >= 3'd2 || !visible_any);
  assign release_valid = row_end;
  assign release_entries = append_set;

  assign list_ready = !clear;
  assign list_count = (ENTRY_BITS+2)'(visible_count) + (ENTRY_BITS+2)'(hidden_count) + (ENTRY_BITS+2)'(head_count);
  assign list_pending = append_pending;
  assign list_append = append_write;
  assign list_entry = append_entry;

  // the loop never takes more entries than the head holds
  always_ff @(posedge clk) begin
    if (!clear) begin
      assert ({1'b0, take} <= head_count);
    end
  end

  // checked from the sixth cycle out of reset, past the random start, since the stripe's reset acts from edge 6
  // of the first reset (Interface specification, Resets) and the list takes no entry sooner
  pointers_agree: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                  ##5 (~clear -> 8'(even_pointer) == 8'((read_pointer + 8'd1) >> 1)
                                                 && visible_any == (visible_count != '0)
                                                 && even_written == (wrapped || {even_pointer, 1'b0} < write_pointer)
                                                 && odd_written == (wrapped || {read_pointer[ENTRY_BITS-1:1], 1'b1}
                                                                    < write_pointer)));
  row_end_without_take: assert property (@(posedge clk) disable iff (rst !== 1'b0) row_end |-> take == '0);

endmodule
