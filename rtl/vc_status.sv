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
      frames_open <= frames_open + {1'b0, frame_start} - {1'b0, frame_finish};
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
      busy <= (frames_open != 2'd0) || (stripe_busy != '0);
      flushing <= flush_active;
      if (frame_finish) begin
        last_tag <= finish_tag;
      end
      table_count <= count_up(table_count, count_clear, {2'b00, table_overflow});
      merge_count <= count_up(merge_count, count_clear, {2'b00, merge_overflow});
      drop_count <= count_up(drop_count, count_clear, {2'b00, record_dropped});
      error_count <= count_up(error_count, count_clear, {1'b0, input_errors});
    end
  end

  // interrupts: an event in the cycle of a clear wins
  assign error_event = table_overflow || merge_overflow || record_dropped || (input_errors != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= '0;
    end else begin
      irq[0] <= (irq[0] && !irq_clear[0]) || (frame_finish && irq_enable[0]);
      irq[1] <= (irq[1] && !irq_clear[1]) || (error_event && irq_enable[1]);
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
