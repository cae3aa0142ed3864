module seg_order
  import lsd_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // record beats taken from the partitions
  input  logic [STRIPES-1:0] rx_valid,
  input  logic [STRIPES-1:0][127:0] rx_data,
  input  logic [STRIPES-1:0] rx_last,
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
  input  logic [127:0] res_record,
  output logic res_ready,

  // output fifo
  output logic write_valid,
  output logic [128:0] write_data,
  input  logic write_ready,

  // frame finished: its last record was written toward the East port
  output logic frame_finish,
  output logic [TAG_BITS-1:0] finish_tag
);

  localparam int RX_DEPTH = 3;
  localparam int SHORT_BIT = 80;

  typedef enum logic [1:0] {
    ORDER_IDLE,
    ORDER_PASS_ONE,
    ORDER_PASS_TWO,
    ORDER_FINISH
  } order_state_t;

  // receive fifos
  logic [128:0] rx_store [STRIPES][RX_DEPTH];
  logic [STRIPES-1:0][1:0] rx_write_pointer;
  logic [STRIPES-1:0][1:0] rx_read_pointer;
  logic [STRIPES-1:0][1:0] rx_count;
  logic [STRIPES-1:0][1:0] rx_count_next;
  logic [STRIPES-1:0] rx_pop;
  logic [STRIPES-1:0] rx_present;
  logic [STRIPES-1:0][128:0] rx_head;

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

  // output hold-back
  logic held_valid;
  logic [127:0] held_record;
  logic result_write;

  // receive fifos: ready only while the beats in flight still fit
  for (genvar s = 0; s < STRIPES; s++) begin : g_rx
    assign rx_present[s] = rx_count[s] != 2'd0;
    always_comb begin
      rx_head[s] = rx_store[s][0];
      for (int i = 1; i < RX_DEPTH; i++) begin
        if (rx_read_pointer[s] == 2'(i)) begin
          rx_head[s] = rx_store[s][i];
        end
      end
    end
    assign rx_count_next[s] = rx_count[s] + {1'b0, rx_valid[s]} - {1'b0, rx_pop[s]};

    always_ff @(posedge clk) begin
      if (rst) begin
        rx_write_pointer[s] <= '0;
        rx_read_pointer[s] <= '0;
        rx_count[s] <= '0;
        frag_ready[s] <= 1'b0;
      end else begin
        if (rx_valid[s]) begin
          rx_write_pointer[s] <= (rx_write_pointer[s] == 2'(RX_DEPTH - 1)) ? 2'd0 : rx_write_pointer[s] + 2'd1;
        end
        if (rx_pop[s]) begin
          rx_read_pointer[s] <= (rx_read_pointer[s] == 2'(RX_DEPTH - 1)) ? 2'd0 : rx_read_pointer[s] + 2'd1;
        end
        rx_count[s] <= rx_count_next[s];
        frag_ready[s] <= {1'b0, rx_count_next[s]} + {2'b00, frag_ready[s]} + 3'd1 <= 3'(RX_DEPTH);
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < RX_DEPTH; i++) begin
        if (rx_valid[s] && rx_write_pointer[s] == 2'(i)) begin
          rx_store[s][i] <= {rx_last[s], rx_data[s]};
        end
      end
    end
  end

  // pass one takes each stripe up to its row record, pass two up to its end record
  always_comb begin
    head = rx_head[0];
    head_present = rx_present[0];
    for (int s = 1; s < STRIPES; s++) begin
      if (stripe == 3'(s)) begin
        head = rx_head[s];
        head_present = rx_present[s];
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

  assign rec_valid = head_forward;
  assign rec_data = head[127:0];
  assign rec_last = head[128];
  assign rec_stripe = stripe;

  for (genvar s = 0; s < STRIPES; s++) begin : g_pop
    assign rx_pop[s] = head_forward && rec_ready && (stripe == 3'(s));
  end

  always_ff @(posedge clk) begin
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
          if (token_valid && !token_take) begin
            token_take <= 1'b1;
            frame_begin <= 1'b1;
            state <= ORDER_PASS_ONE;
          end
        end
        ORDER_PASS_ONE, ORDER_PASS_TWO: begin
          if (head_forward && rec_ready) begin
            continuing <= !head[128];
          end
          if (head_advance && (rec_ready || !head_forward)) begin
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

  always_ff @(posedge clk) begin
    if (state == ORDER_IDLE && token_valid && !token_take) begin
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
    write_valid = 1'b0;
    write_data = {1'b0, held_record};
    result_write = 1'b0;
    if (res_valid) begin
      if (res_marker) begin
        write_valid = 1'b1;
        result_write = 1'b1;
        if (held_valid) begin
          write_data = {1'b1, held_record};
          write_data[SHORT_BIT] = res_short;
        end else begin
          write_data = {1'b1, res_record};
        end
      end else if (res_pass && held_valid) begin
        write_valid = 1'b1;
        result_write = 1'b1;
      end
    end
  end

  assign res_ready = !result_write || write_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      frame_finish <= 1'b0;
    end else begin
      frame_finish <= 1'b0;
      if (res_valid && res_ready) begin
        if (res_marker) begin
          held_valid <= 1'b0;
          frame_finish <= 1'b1;
        end else if (res_pass) begin
          held_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (res_valid && res_ready && !res_marker && res_pass) begin
      held_record <= res_record;
    end
    if (res_valid && res_ready && res_marker) begin
      finish_tag <= res_record[73:66];
    end
  end

endmodule
