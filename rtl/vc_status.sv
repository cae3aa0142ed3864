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

  logic [1:0] frames_open;
  logic [TAG_BITS-1:0] last_tag;
  logic [3:0] table_count;
  logic [3:0] merge_count;
  logic [3:0] drop_count;
  logic [3:0] error_count;
  logic [1:0] irq;
  logic error_event;
  logic [TAG_BITS-1:0] last_tag_next;
  logic [3:0] table_next;
  logic [3:0] merge_next;
  logic [3:0] drop_next;
  logic [3:0] error_next;
  logic [1:0] irq_next;
  logic [23:0] status_fields;
  logic [1:0] status_flags;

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
      frames_open <= frames_open + {1'b0, frame_start} - {1'b0, frame_finish};
    end
  end

  // status word fields; interrupts, where an event in the cycle of a clear wins
  assign last_tag_next = frame_finish ? finish_tag : last_tag;
  assign table_next = count_up(table_count, count_clear, {2'b00, table_overflow});
  assign merge_next = count_up(merge_count, count_clear, {2'b00, merge_overflow});
  assign drop_next = count_up(drop_count, count_clear, {2'b00, record_dropped});
  assign error_next = count_up(error_count, count_clear, {1'b0, input_errors});
  assign error_event = table_overflow || merge_overflow || record_dropped || (input_errors != 2'd0);
  assign irq_next[0] = (irq[0] && !irq_clear[0]) || (frame_finish && irq_enable[0]);
  assign irq_next[1] = (irq[1] && !irq_clear[1]) || (error_event && irq_enable[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      last_tag <= '0;
      table_count <= '0;
      merge_count <= '0;
      drop_count <= '0;
      error_count <= '0;
      irq <= '0;
    end else begin
      last_tag <= last_tag_next;
      table_count <= table_next;
      merge_count <= merge_next;
      drop_count <= drop_next;
      error_count <= error_next;
      irq <= irq_next;
    end
  end

  // port registers: each drives its pin alone and loads what the field registers load, so that layout can place
  // it beside the pin
  always_ff @(posedge clk) begin
    if (rst) begin
      vc_irq <= '0;
      status_fields <= '0;
      status_flags <= '0;
    end else begin
      vc_irq <= irq_next;
      status_fields <= {error_next, drop_next, merge_next, table_next, last_tag_next};
      status_flags <= {flush_active, (frames_open != 2'd0) || (stripe_busy != '0)};
    end
  end

  assign status_word = {status_fields, 6'd0, status_flags};

endmodule
