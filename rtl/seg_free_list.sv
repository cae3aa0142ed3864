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
  output logic [ENTRIES-1:0] release_entries
);

  localparam int HEAD_SLOTS = 4;

  logic [ENTRY_BITS-1:0] fifo [ENTRIES];
  logic [ENTRY_BITS-1:0] read_pointer;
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
  logic [2:0] kept;
  logic [2:0] room;
  logic [1:0] moved;
  logic [ENTRY_BITS-1:0] head_next [HEAD_SLOTS];
  logic [ENTRY_BITS-1:0] shifted [HEAD_SLOTS];

  assign refill0 = fifo[read_pointer];
  assign refill1 = fifo[read_pointer + 8'd1];

  always_comb begin
    kept = head_count - {1'b0, take};
    room = 3'(HEAD_SLOTS) - kept;
    if (visible_count == '0 || room == '0) begin
      moved = 2'd0;
    end else if (visible_count == 9'd1 || room == 3'd1) begin
      moved = 2'd1;
    end else begin
      moved = 2'd2;
    end
    case (take)
      2'd1: shifted = '{head[1], head[2], head[3], refill1};
      2'd2: shifted = '{head[2], head[3], refill1, refill1};
      default: shifted = head;
    endcase
    for (int k = 0; k < HEAD_SLOTS; k++) begin
      if (k == int'(kept)) begin
        head_next[k] = refill0;
      end else if (k == int'(kept) + 1) begin
        head_next[k] = refill1;
      end else begin
        head_next[k] = shifted[k];
      end
    end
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

  always_ff @(posedge clk) begin
    if (rst || init) begin
      for (int k = 0; k < ENTRIES; k++) begin
        fifo[k] <= ENTRY_BITS'(k);
      end
      for (int k = 0; k < HEAD_SLOTS; k++) begin
        head[k] <= ENTRY_BITS'(k);
      end
      head_count <= 3'(HEAD_SLOTS);
      read_pointer <= ENTRY_BITS'(HEAD_SLOTS);
      write_pointer <= '0;
      visible_count <= 9'(ENTRIES - HEAD_SLOTS);
      hidden_count <= '0;
      append_pending <= '0;
      append_set <= '0;
      group <= '0;
    end else begin
      head <= head_next;
      head_count <= kept + {1'b0, moved};
      read_pointer <= read_pointer + {6'd0, moved};
      if (append_valid) begin
        fifo[write_pointer] <= append_entry;
        write_pointer <= write_pointer + 8'd1;
        append_pending[append_entry] <= 1'b0;
      end else if (group != 4'd15) begin
        group <= group + 4'd1;
      end
      if (row_end) begin
        visible_count <= visible_count + hidden_count - {7'd0, moved};
        hidden_count <= '0;
        append_pending <= next_release;
        append_set <= next_release;
        group <= '0;
      end else begin
        visible_count <= visible_count - {7'd0, moved};
        hidden_count <= hidden_count + {8'd0, append_valid};
      end
    end
  end

  assign head0 = head[0];
  assign head1 = head[1];
  assign available = (head_count >= 3'd2) ? 2'd2 : head_count[1:0];
  assign view_ready = head_count >= 3'd2 || visible_count == '0;
  assign release_valid = row_end;
  assign release_entries = append_set;

  // shadow of the list, for the check only
  logic [ENTRIES-1:0] listed;

  always_ff @(posedge clk) begin
    if (rst || init) begin
      listed <= '1;
    end else begin
      if (take != 2'd0) begin
        listed[head[0]] <= 1'b0;
      end
      if (take == 2'd2) begin
        listed[head[1]] <= 1'b0;
      end
      if (append_valid) begin
        listed[append_entry] <= 1'b1;
      end
    end
  end

  // no entry is on the free list twice
  always_ff @(posedge clk) begin
    if (!(rst || init) && append_valid) begin
      assert (!listed[append_entry]);
    end
  end

  // the loop never takes more entries than the head holds
  always_ff @(posedge clk) begin
    if (!(rst || init)) begin
      assert ({1'b0, take} <= head_count);
    end
  end

endmodule
