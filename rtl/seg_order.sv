module seg_order
  import lsd_pkg::*;
#(
  // bits above the short-frame flag of a segment record are 0
  parameter int RECORD_BITS = 81
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // partition record ports
  input  logic [STRIPES-1:0][127:0] frag_data,
  input  logic [STRIPES-1:0] frag_valid,
  input  logic [STRIPES-1:0] frag_last,
  output logic [STRIPES-1:0] frag_ready,

  // frame token
  input  logic token_valid,
  input  logic [9:0] token_owned,
  input  logic [2:0] token_tolerance,
  input  logic [7:0] token_tau,
  input  logic [COUNT_BITS-1:0] token_nmin,
  input  logic [9:0] token_lmin,
  input  logic [TAG_BITS-1:0] token_tag,
  output logic token_take,
  output logic frame_wake,
  output logic frame_begin,
  output logic [9:0] owned,
  output logic [2:0] tolerance,
  output logic [7:0] tau,
  output logic [COUNT_BITS-1:0] nmin,
  output logic [9:0] lmin,
  output logic [TAG_BITS-1:0] tag,

  // records to the merge in row order
  output logic rec_valid,
  output logic [127:0] rec_data,
  output logic rec_last,
  output logic [2:0] rec_stripe,
  input  logic rec_ready,

  // results of the merge
  input  logic res_valid,
  input  logic res_pass,
  input  logic res_marker,
  input  logic res_short,
  input  logic [RECORD_BITS-1:0] res_record,
  output logic res_ready,

  // output fifo: seg_tlast and the record's defined bits
  output logic write_valid,
  output logic [RECORD_BITS:0] write_data,
  input  logic write_ready,
  output logic write_wake,

  // frame finished: its last record was written toward the East port
  output logic frame_finish,
  output logic [TAG_BITS-1:0] finish_tag
);

  localparam int SHORT_BIT = 80;

  typedef enum logic [1:0] {
    ORDER_IDLE,
    ORDER_PASS_ONE,
    ORDER_PASS_TWO,
    ORDER_FINISH
  } order_state_t;

  // root clock gate
  logic clock_on;
  logic order_clk;
  logic token_present;
  logic res_present;

  // port registers, each holding one beat
  logic [STRIPES-1:0] rx_valid;
  logic [STRIPES-1:0] rx_free;
  logic [STRIPES-1:0][128:0] rx_head;
  logic [STRIPES-1:0] rx_pop;
  logic [STRIPES-1:0] rx_take;

  // row passes
  order_state_t state;
  logic [2:0] stripe;
  logic continuing;
  logic frame_end_seen;
  logic [128:0] head;
  logic head_present;
  logic [2:0] head_kind;
  logic head_forward;
  logic head_advance;
  logic last_stripe;
  logic record_free;

  // output hold-back and the register toward the output fifo
  logic held_valid;
  logic [RECORD_BITS-1:0] held_record;
  logic result_write;
  logic [RECORD_BITS:0] result_data;
  logic output_free;
  logic output_frame_end;
  logic [TAG_BITS-1:0] output_tag;

  // root clock gate: the unit stops between frames once its port registers, record register, hold-back and output
  // register are empty; an offered record, a frame token or a merge result opens it for the next cycle, and the unit
  // takes none of them while it is closed, so every register below holds its value whenever the gate is closed
  always_ff @(posedge clk) begin
    clock_on <= rst || (|frag_valid) || token_valid || res_valid || (state != ORDER_IDLE) || (|rx_valid) || rec_valid
                || held_valid || write_valid || frame_finish || token_take || frame_begin || (stripe != '0)
                || continuing || frame_end_seen;
  end

  lsd_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_on),
    .scan_en(scan_en),
    .gated_clk(order_clk)
  );

  assign token_present = token_valid && clock_on;

  // frame_begin of the next cycle, for the merge's clock gate
  assign frame_wake = (state == ORDER_IDLE) && token_present && !token_take;
  assign res_present = res_valid && clock_on;

  // port registers: a beat is taken only into an empty register, so ready for the next cycle needs the register
  // empty after this edge; ready is low while the gate is closed
  for (genvar s = 0; s < STRIPES; s++) begin : g_rx
    assign frag_ready[s] = rx_free[s] && clock_on;
    assign rx_take[s] = frag_valid[s] && frag_ready[s];

    always_ff @(posedge order_clk) begin
      if (rst) begin
        rx_valid[s] <= 1'b0;
        rx_free[s] <= 1'b0;
      end else begin
        rx_valid[s] <= rx_take[s] || (rx_valid[s] && !rx_pop[s]);
        rx_free[s] <= !(rx_take[s] || (rx_valid[s] && !rx_pop[s]));
      end
    end

    always_ff @(posedge order_clk) begin
      if (rx_take[s]) begin
        rx_head[s] <= {frag_last[s], frag_data[s]};
      end
    end
  end

  // pass one takes each stripe up to its row record, pass two up to its end record
  always_comb begin
    head = rx_head[0];
    head_present = rx_valid[0];
    for (int s = 1; s < STRIPES; s++) begin
      if (stripe == 3'(s)) begin
        head = rx_head[s];
        head_present = rx_valid[s];
      end
    end
  end
  assign head_kind = head[127:125];
  assign last_stripe = stripe == 3'(STRIPES - 1);

  always_comb begin
    head_forward = 1'b0;
    head_advance = 1'b0;
    if (head_present) begin
      if (state == ORDER_PASS_ONE) begin
        if (continuing) begin
          head_forward = 1'b1;
        end else if (head_kind == REC_END) begin
          head_advance = 1'b1;
        end else begin
          head_forward = 1'b1;
          head_advance = head_kind == REC_ROW;
        end
      end else if (state == ORDER_PASS_TWO) begin
        head_forward = 1'b1;
        head_advance = !continuing && (head_kind == REC_END);
      end
    end
  end

  // record register toward the merge
  assign record_free = !rec_valid || rec_ready;

  always_ff @(posedge order_clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else if (record_free) begin
      rec_valid <= head_forward;
    end
  end

  always_ff @(posedge order_clk) begin
    if (record_free && head_forward) begin
      rec_data <= head[127:0];
      rec_last <= head[128];
      rec_stripe <= stripe;
    end
  end

  for (genvar s = 0; s < STRIPES; s++) begin : g_pop
    assign rx_pop[s] = head_forward && record_free && (stripe == 3'(s));
  end

  always_ff @(posedge order_clk) begin
    if (rst) begin
      state <= ORDER_IDLE;
      stripe <= '0;
      continuing <= 1'b0;
      frame_end_seen <= 1'b0;
      token_take <= 1'b0;
      frame_begin <= 1'b0;
    end else begin
      token_take <= 1'b0;
      frame_begin <= 1'b0;
      case (state)
        ORDER_IDLE: begin
          stripe <= '0;
          continuing <= 1'b0;
          frame_end_seen <= 1'b0;
          if (token_present && !token_take) begin
            token_take <= 1'b1;
            frame_begin <= 1'b1;
            state <= ORDER_PASS_ONE;
          end
        end
        ORDER_PASS_ONE, ORDER_PASS_TWO: begin
          if (head_forward && record_free) begin
            continuing <= !head[128];
          end
          if (head_advance && (record_free || !head_forward)) begin
            if (state == ORDER_PASS_TWO && head[0]) begin
              frame_end_seen <= 1'b1;
            end
            if (last_stripe) begin
              stripe <= '0;
              if (state == ORDER_PASS_ONE) begin
                state <= ORDER_PASS_TWO;
              end else if (frame_end_seen || head[0]) begin
                state <= ORDER_FINISH;
              end else begin
                state <= ORDER_PASS_ONE;
              end
            end else begin
              stripe <= stripe + 3'd1;
            end
          end
        end
        default: begin
          if (frame_finish) begin
            state <= ORDER_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge order_clk) begin
    if (state == ORDER_IDLE && token_present && !token_take) begin
      owned <= token_owned;
      tolerance <= token_tolerance;
      tau <= token_tau;
      nmin <= token_nmin;
      lmin <= token_lmin;
      tag <= token_tag;
    end
  end

  // one record is held back so that the frame's last record can carry seg_tlast
  always_comb begin
    result_write = 1'b0;
    result_data = {1'b0, held_record};
    if (res_present) begin
      if (res_marker) begin
        result_write = 1'b1;
        if (held_valid) begin
          result_data = {1'b1, held_record};
          result_data[SHORT_BIT] = res_short;
        end else begin
          result_data = {1'b1, res_record};
        end
      end else if (res_pass && held_valid) begin
        result_write = 1'b1;
      end
    end
  end

  assign output_free = !write_valid || write_ready;
  assign write_wake = output_free ? result_write : write_valid;
  assign res_ready = (!result_write || output_free) && clock_on;

  always_ff @(posedge order_clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      write_valid <= 1'b0;
      output_frame_end <= 1'b0;
      frame_finish <= 1'b0;
    end else begin
      if (res_present && res_ready) begin
        if (res_marker) begin
          held_valid <= 1'b0;
        end else if (res_pass) begin
          held_valid <= 1'b1;
        end
      end
      if (output_free) begin
        write_valid <= result_write;
        output_frame_end <= res_marker;
      end
      frame_finish <= write_valid && write_ready && output_frame_end;
    end
  end

  always_ff @(posedge order_clk) begin
    if (res_present && res_ready && !res_marker && res_pass) begin
      held_record <= res_record;
    end
    if (output_free && result_write) begin
      write_data <= result_data;
      output_tag <= res_record[73:66];
    end
    if (write_valid && write_ready && output_frame_end) begin
      finish_tag <= output_tag;
    end
  end

endmodule
