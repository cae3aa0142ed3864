module seg_close
  import lsd_pkg::*;
  import track_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // row-end job from the tracker
  input  logic job_start,
  input  logic [ENTRIES-1:0] job_entries,
  input  logic [ROW_BITS-1:0] job_row,
  input  logic job_frame_end,
  input  logic job_short,
  input  logic job_overflow,
  output logic sweep_idle,
  output logic busy,

  // merges still carrying sums: the sweep waits for those begun before the row end
  input  logic [MERGE_SLOTS-1:0] slot_busy,
  input  logic [MERGE_SLOTS-1:0] merge_done,

  // merge and row events of the tracker, in order
  input  logic [1:0] event_valid,
  input  track_event_t event_data [2],
  output logic event_space,

  // entry reads
  output logic close_request_valid,
  output logic [ENTRY_BITS-1:0] close_request_entry,
  input  logic close_request_ready,
  input  logic [3:0] close_valid,
  input  seg_entry_t read_entry [4],
  output logic [3:0] close_taken,

  // ordered request stream
  output logic req_valid,
  input  logic req_ready,
  output track_req_t req
);

  localparam int EVENT_DEPTH = 8;

  // event queue, head at slot 0
  track_event_t events [EVENT_DEPTH];
  track_event_t events_next [EVENT_DEPTH];
  logic [3:0] event_count;
  logic [3:0] event_base;
  logic event_pop;
  logic [1:0] event_pushes;

  always_comb begin
    event_base = event_count - {3'd0, event_pop};
    for (int k = 0; k < EVENT_DEPTH; k++) begin
      if (event_pop && k < EVENT_DEPTH - 1) begin
        events_next[k] = events[k + 1];
      end else begin
        events_next[k] = events[k];
      end
    end
    event_pushes = '0;
    for (int k = 0; k < 2; k++) begin
      if (event_valid[k]) begin
        events_next[3'(event_base + {2'd0, event_pushes})] = event_data[k];
        event_pushes = event_pushes + 2'd1;
      end
    end
  end

  // room for two pushes now and two from the pair already fired
  assign event_space = event_count <= 4'(EVENT_DEPTH - 4);

  always_ff @(posedge clk) begin
    events <= events_next;
    if (rst) begin
      event_count <= '0;
    end else begin
      event_count <= event_base + {2'd0, event_pushes};
    end
  end

  // sweep state
  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_WAIT,
    SWEEP_SCAN,
    SWEEP_END
  } sweep_state_t;

  sweep_state_t state;
  logic [ENTRIES-1:0] pending;
  logic [3:0] group;
  logic [ROW_BITS-1:0] row;
  logic frame_end;
  logic short_frame;
  logic overflow;
  logic row_sent;
  logic [MERGE_SLOTS-1:0] wait_slots;

  // reads in flight, oldest first; at most one per bank
  logic [ENTRY_BITS-1:0] order [4];
  logic [2:0] order_count;
  logic [3:0] bank_waiting;

  logic [15:0] group_bits;
  logic [3:0] lowest;
  logic [ENTRY_BITS-1:0] next_entry;
  logic issue;
  logic collect;
  logic out_free;
  logic send_end;
  logic send_event;
  logic [1:0] head_bank;

  always_comb begin
    group_bits = pending[{group, 4'd0} +: 16];
    lowest = '0;
    for (int b = 15; b >= 0; b--) begin
      if (group_bits[b]) begin
        lowest = 4'(b);
      end
    end
    next_entry = {group, lowest};
  end

  assign out_free = !req_valid || req_ready;
  assign head_bank = order[0][1:0];
  assign close_request_valid = state == SWEEP_SCAN && group_bits != '0 && !bank_waiting[next_entry[1:0]];
  assign close_request_entry = next_entry;
  assign issue = close_request_valid && close_request_ready;
  assign collect = order_count != '0 && close_valid[head_bank] && out_free;
  assign send_end = state == SWEEP_END && order_count == '0 && out_free;
  assign send_event = event_count != '0 && out_free && !collect && !send_end;
  assign event_pop = send_event;
  assign sweep_idle = state == SWEEP_IDLE;
  assign busy = !sweep_idle || event_count != '0 || req_valid;

  always_comb begin
    close_taken = '0;
    if (collect) begin
      close_taken[head_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SWEEP_IDLE;
      order_count <= '0;
      bank_waiting <= '0;
    end else begin
      case (state)
        SWEEP_IDLE: begin
          if (job_start) begin
            state <= SWEEP_WAIT;
          end
        end
        SWEEP_WAIT: begin
          if (row_sent && wait_slots == '0) begin
            state <= SWEEP_SCAN;
          end
        end
        SWEEP_SCAN: begin
          if (pending == '0) begin
            state <= SWEEP_END;
          end
        end
        SWEEP_END: begin
          if (send_end) begin
            state <= SWEEP_IDLE;
          end
        end
        default: begin
          state <= SWEEP_IDLE;
        end
      endcase
      if (issue) begin
        bank_waiting[next_entry[1:0]] <= 1'b1;
      end
      if (collect) begin
        bank_waiting[head_bank] <= 1'b0;
      end
      order_count <= order_count + 3'(issue) - 3'(collect);
    end
    if (job_start && state == SWEEP_IDLE) begin
      pending <= job_entries;
      group <= '0;
      row <= job_row;
      frame_end <= job_frame_end;
      short_frame <= job_short;
      overflow <= job_overflow;
      row_sent <= 1'b0;
      wait_slots <= slot_busy & ~merge_done;
    end else begin
      wait_slots <= wait_slots & ~merge_done;
      if (send_event && events[0].row_event) begin
        row_sent <= 1'b1;
      end
      if (issue) begin
        pending[next_entry] <= 1'b0;
      end else if (state == SWEEP_SCAN && group_bits == '0 && group != 4'd15) begin
        group <= group + 4'd1;
      end
    end
    if (collect) begin
      for (int k = 0; k < 3; k++) begin
        order[k] <= order[k + 1];
      end
    end
    if (issue) begin
      order[2'(collect ? order_count - 3'd1 : order_count)] <= next_entry;
    end
  end

  // requests: entry reads first, then the end of the sweep, then tracker events
  seg_entry_t head_entry;

  assign head_entry = read_entry[head_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else if (collect || send_end || send_event) begin
      req_valid <= 1'b1;
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
    if (collect) begin
      req <= '0;
      req.kind <= REC_SEG;
      req.row <= row;
      req.entry <= order[0];
      req.xmin <= head_entry.xmin;
      req.xmax <= head_entry.xmax;
      req.ymin <= head_entry.ymin;
      req.ymax <= head_entry.ymax;
      req.count <= head_entry.count;
      req.bin <= head_entry.bin;
      req.touch <= head_entry.touch;
      req.sx <= head_entry.sx;
      req.sy <= head_entry.sy;
      req.sxx <= head_entry.sxx;
      req.sxy <= head_entry.sxy;
      req.syy <= head_entry.syy;
    end else if (send_end) begin
      req <= '0;
      req.kind <= REC_END;
      req.row <= row;
      req.frame_end <= frame_end;
      req.short_frame <= short_frame;
      req.overflow <= overflow;
    end else if (send_event) begin
      req <= '0;
      req.row <= events[0].row;
      if (events[0].row_event) begin
        req.kind <= REC_ROW;
        req.first_tracked <= events[0].first.tracked;
        req.first_bin <= events[0].first.bin;
        req.first_entry <= events[0].first.entry;
        req.last_tracked <= events[0].last.tracked;
        req.last_bin <= events[0].last.bin;
        req.last_entry <= events[0].last.entry;
      end else begin
        req.kind <= REC_MERGE;
        req.entry <= events[0].absorbed;
        req.last_entry <= events[0].survivor;
      end
    end
  end

  // a new job comes only to an idle sweep
  always_ff @(posedge clk) begin
    if (!rst && job_start) begin
      assert (state == SWEEP_IDLE);
    end
  end

  // the event queue never overflows; checked from the sixth cycle out of reset, past the random start, since the
  // stripe's reset acts from edge 6 of the first reset (Interface specification, Resets) and no event comes sooner
  event_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                ##5 (5'(event_count) + 5'(event_pushes) <= 5'(EVENT_DEPTH) + 5'(event_pop)));

endmodule
