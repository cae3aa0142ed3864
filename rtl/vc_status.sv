module vc_status
  import lsd_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // immediate registers
  input  logic [1:0] irq_enable,
  input  logic [1:0] irq_clear,
  input  logic count_clear,

  // frame events
  input  logic frame_start,
  input  logic frame_finish,
  input  logic [TAG_BITS-1:0] finish_tag,
  input  logic [STRIPES-1:0] stripe_busy,
  input  logic flush_active,

  // error events, as increments this cycle
  input  logic table_overflow,
  input  logic merge_overflow,
  input  logic record_dropped,
  input  logic [1:0] input_errors,

  output logic [1:0] vc_irq,
  output logic [31:0] status_word
);

  // inputs, each into a register first, so that the unit can sit toward the north pins with a whole cycle of
  // wire behind every input; the status moves one cycle later as a whole, clears and events alike
  logic [1:0] irq_enable_seen;
  logic [1:0] irq_clear_seen;
  logic count_clear_seen;
  logic frame_start_seen;
  logic frame_finish_seen;
  logic [TAG_BITS-1:0] finish_tag_seen;
  logic [STRIPES-1:0] stripe_busy_seen;
  logic flush_active_seen;
  logic table_overflow_seen;
  logic merge_overflow_seen;
  logic record_dropped_seen;
  logic [1:0] input_errors_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable_seen <= 2'b11;
      irq_clear_seen <= '0;
      count_clear_seen <= 1'b0;
      frame_start_seen <= 1'b0;
      frame_finish_seen <= 1'b0;
      stripe_busy_seen <= '0;
      flush_active_seen <= 1'b0;
      table_overflow_seen <= 1'b0;
      merge_overflow_seen <= 1'b0;
      record_dropped_seen <= 1'b0;
      input_errors_seen <= '0;
    end else begin
      irq_enable_seen <= irq_enable;
      irq_clear_seen <= irq_clear;
      count_clear_seen <= count_clear;
      frame_start_seen <= frame_start;
      frame_finish_seen <= frame_finish;
      stripe_busy_seen <= stripe_busy;
      flush_active_seen <= flush_active;
      table_overflow_seen <= table_overflow;
      merge_overflow_seen <= merge_overflow;
      record_dropped_seen <= record_dropped;
      input_errors_seen <= input_errors;
    end
  end

  always_ff @(posedge clk) begin
    finish_tag_seen <= finish_tag;
  end

  logic [1:0] frames_open;
  logic busy;
  logic flushing;
  logic [TAG_BITS-1:0] last_tag;
  logic [3:0] table_count;
  logic [3:0] merge_count;
  logic [3:0] drop_count;
  logic [3:0] error_count;
  logic [1:0] irq;
  logic error_event;

  function automatic logic [3:0] count_up(input logic [3:0] count, input logic clear, input logic [2:0] increment);
    logic [4:0] sum;
    sum = (clear ? 5'd0 : {1'b0, count}) + {2'b00, increment};
    count_up = sum[4] ? 4'd15 : sum[3:0];
  endfunction

  // frames between start of frame and last record
  always_ff @(posedge clk) begin
    if (rst) begin
      frames_open <= '0;
    end else begin
      frames_open <= frames_open + {1'b0, frame_start_seen} - {1'b0, frame_finish_seen};
    end
  end

  // status word fields
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      flushing <= 1'b0;
      last_tag <= '0;
      table_count <= '0;
      merge_count <= '0;
      drop_count <= '0;
      error_count <= '0;
    end else begin
      busy <= (frames_open != 2'd0) || (stripe_busy_seen != '0);
      flushing <= flush_active_seen;
      if (frame_finish_seen) begin
        last_tag <= finish_tag_seen;
      end
      table_count <= count_up(table_count, count_clear_seen, {2'b00, table_overflow_seen});
      merge_count <= count_up(merge_count, count_clear_seen, {2'b00, merge_overflow_seen});
      drop_count <= count_up(drop_count, count_clear_seen, {2'b00, record_dropped_seen});
      error_count <= count_up(error_count, count_clear_seen, {1'b0, input_errors_seen});
    end
  end

  // interrupts: an event in the cycle of a clear wins
  assign error_event = table_overflow_seen || merge_overflow_seen || record_dropped_seen
                       || (input_errors_seen != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= '0;
    end else begin
      irq[0] <= (irq[0] && !irq_clear_seen[0]) || (frame_finish_seen && irq_enable_seen[0]);
      irq[1] <= (irq[1] && !irq_clear_seen[1]) || (error_event && irq_enable_seen[1]);
    end
  end

  // port registers, loaded from the registers above alone, so that each can stand beside its pin with a whole
  // cycle for the wire in front of it; the north pins show the state one cycle later
  logic [23:0] status_fields;
  logic [1:0] status_flags;

  always_ff @(posedge clk) begin
    if (rst) begin
      vc_irq <= '0;
      status_fields <= '0;
      status_flags <= '0;
    end else begin
      vc_irq <= irq;
      status_fields <= {error_count, drop_count, merge_count, table_count, last_tag};
      status_flags <= {flushing, busy};
    end
  end

  assign status_word = {status_fields, 6'd0, status_flags};

endmodule
