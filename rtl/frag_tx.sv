module frag_tx
  import lsd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  frame_cfg_t frame_cfg,
  input  logic [2:0] stripe_id,

  // requests from the tracker, in record order
  input  logic req_valid,
  output logic req_ready,
  input  track_req_t req,

  // record beats
  output logic [127:0] frag_data,
  output logic frag_valid,
  output logic frag_last,
  input  logic frag_ready,

  // pulse: the frame's end record was taken
  output logic frame_done
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 3;
  localparam int FILL_BITS = POINTER_BITS + 1;
  localparam int OFFSET_BITS = 13;

  // beat fifo: a segment waits in it for its closure result
  logic [128:0] beat_store [DEPTH];
  logic [DEPTH-1:0] tested;
  logic [DEPTH-1:0] resolved;
  logic [DEPTH-1:0] passed;
  logic [DEPTH-1:0] negative;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [FILL_BITS-1:0] count;
  logic [FILL_BITS-1:0] count_next;
  logic [DEPTH-1:0] first_slot;
  logic [DEPTH-1:0] second_slot;

  logic gate_enable;
  logic gated_clk;
  logic accept;
  logic closing;
  logic fragment;
  logic test_request;
  logic [1:0] push_count;
  logic head_present;
  logic head_tested;
  logic drop;
  logic pop;
  logic [127:0] beat_first;
  logic [127:0] beat_second;
  logic [OFFSET_BITS-1:0] offset_part [3];
  logic [OFFSET_BITS-1:0] offset;
  logic [XF_BITS-1:0] x_low;
  logic [XF_BITS-1:0] x_high;

  logic result_valid;
  logic result_pass;
  logic result_negative;
  logic [POINTER_BITS-1:0] result_slot;

  // root clock gate: the datapath moves only on a request or with beats in the fifo; a request waits one
  // cycle while the gate opens, so req_ready carries the enable
  always_ff @(posedge clk) begin
    if (rst) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= req_valid | (count_next != '0);
    end
  end

  lsd_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // request decode
  assign closing = req.kind == REC_SEG;
  assign fragment = closing & (req.touch != 2'b00);
  assign test_request = closing & (req.touch == 2'b00);
  assign req_ready = gate_enable & (count <= FILL_BITS'(DEPTH - 2));
  assign accept = req_valid & req_ready;
  assign push_count = accept ? (fragment ? 2'd2 : 2'd1) : 2'd0;

  // stripe origin in frame columns, over two cycles: the configuration is stable for rows before the first
  // record, and a one-cycle product missed the clock in the copy whose stripe_id is tied to 1
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      offset_part[k] <= stripe_id[k] ? OFFSET_BITS'(frame_cfg.owned) << k : '0;
    end
    offset <= offset_part[0] + offset_part[1] + offset_part[2];
  end

  assign x_low = XF_BITS'(req.xmin + offset);
  assign x_high = XF_BITS'(req.xmax + offset);

  // record formats
  always_comb begin
    beat_first = '0;
    beat_second = '0;
    beat_first[127:125] = req.kind;
    beat_first[124:113] = req.row;
    case (req.kind)
      REC_ROW: begin
        beat_first[112] = req.first_tracked;
        if (req.first_tracked) begin
          beat_first[111:108] = req.first_bin;
          beat_first[107:100] = req.first_entry;
        end
        beat_first[99] = req.last_tracked;
        if (req.last_tracked) begin
          beat_first[98:95] = req.last_bin;
          beat_first[94:87] = req.last_entry;
        end
      end
      REC_MERGE: begin
        beat_first[107:100] = req.entry;
        beat_first[94:87] = req.last_entry;
      end
      REC_SEG: begin
        if (fragment) begin
          beat_first[127:125] = REC_FRAG;
          beat_first[112:105] = req.entry;
          beat_first[104:95] = req.xmin;
          beat_first[94:85] = req.xmax;
          beat_first[84:73] = req.ymin;
          beat_first[72:61] = req.ymax;
          beat_first[60:47] = req.count;
          beat_first[46:43] = req.bin;
          beat_first[42:19] = req.sx;
          beat_first[18:0] = req.sy[18:0];
          beat_second[127:121] = req.sy[25:19];
          beat_second[120:87] = req.sxx;
          beat_second[86:51] = req.sxy;
          beat_second[50:13] = req.syy;
        end else begin
          // y0 and y1 hold ymin and ymax; they swap on the way out when Cxy < 0
          beat_first[111:100] = x_low;
          beat_first[99:88] = req.ymin;
          beat_first[87:76] = x_high;
          beat_first[75:64] = req.ymax;
          beat_first[63:50] = req.count;
          beat_first[49:46] = req.bin;
        end
      end
      REC_END: begin
        beat_first[2] = req.overflow;
        beat_first[1] = req.short_frame;
        beat_first[0] = req.frame_end;
      end
      default: begin
      end
    endcase
  end

  // fifo control
  assign head_present = count != '0;
  assign head_tested = tested[read_pointer];
  assign frag_valid = head_present & (~head_tested | (resolved[read_pointer] & passed[read_pointer]));
  assign drop = head_present & head_tested & resolved[read_pointer] & ~passed[read_pointer];
  assign pop = drop | (frag_valid & frag_ready);
  assign count_next = count + FILL_BITS'(push_count) - FILL_BITS'(pop);
  assign write_pointer_next = write_pointer + POINTER_BITS'(push_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      first_slot <= DEPTH'(1);
      second_slot <= DEPTH'(2);
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      count <= count_next;
      for (int i = 0; i < DEPTH; i++) begin
        first_slot[i] <= write_pointer_next == POINTER_BITS'(i) && count_next < FILL_BITS'(DEPTH);
        second_slot[i] <= write_pointer_next + POINTER_BITS'(1) == POINTER_BITS'(i) && count_next < FILL_BITS'(DEPTH - 1);
      end
    end
  end

  // The next two free slots take the request's beats in every cycle, accepted or not: a beat that is not
  // accepted lies in a free slot and is overwritten, so the write enables come from registers alone instead of
  // the acceptance, which fanned out to every bit of the fifo.
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (first_slot[i]) begin
        beat_store[i] <= {~fragment, beat_first};
        tested[i] <= test_request;
        resolved[i] <= 1'b0;
      end else if (second_slot[i]) begin
        beat_store[i] <= {1'b1, beat_second};
        tested[i] <= 1'b0;
        resolved[i] <= 1'b0;
      end else if (result_valid && result_slot == POINTER_BITS'(i)) begin
        resolved[i] <= 1'b1;
        passed[i] <= result_pass;
        negative[i] <= result_negative;
      end
    end
  end

  // head beat, with the endpoints of a segment ordered by the sign of Cxy
  always_comb begin
    frag_data = beat_store[read_pointer][127:0];
    frag_last = beat_store[read_pointer][128];
    if (head_tested && negative[read_pointer]) begin
      frag_data[99:88] = beat_store[read_pointer][75:64];
      frag_data[75:64] = beat_store[read_pointer][99:88];
    end
  end

  // closure test of closing entries that touch no boundary column; its gate opens with the fifo's, since an
  // accepted request may be a test, and its operands enter registers inside it
  closure #(
    .COUNT_BITS(COUNT_BITS),
    .SX_BITS(SX_BITS),
    .SY_BITS(SY_BITS),
    .SXX_BITS(SXX_BITS),
    .SXY_BITS(SXY_BITS),
    .SYY_BITS(SYY_BITS),
    .SIDE_BITS(POINTER_BITS),
    .CLOSURE_LATENCY(10)
  ) u_closure (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_wake(req_valid | (count_next != '0)),
    .in_valid(accept & test_request),
    .in_count(req.count),
    .in_sx(req.sx),
    .in_sy(req.sy),
    .in_sxx(req.sxx),
    .in_sxy(req.sxy),
    .in_syy(req.syy),
    .in_tau(frame_cfg.tau),
    .in_nmin(frame_cfg.nmin),
    .in_lmin(frame_cfg.lmin),
    .in_side(write_pointer),
    .out_valid(result_valid),
    .out_pass(result_pass),
    .out_cxy_negative(result_negative),
    .out_side(result_slot)
  );

  // frame end
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= frag_valid & frag_ready & (frag_data[127:125] == REC_END) & frag_data[0];
    end
  end

  // The fill is checked from any count in range, the random start included. The others are checked from the
  // sixth cycle out of reset, since the stripe's reset acts from edge 6 of the first reset (Interface
  // specification, Resets) and no request or result comes sooner.
  fifo_bound : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                count <= FILL_BITS'(DEPTH) |-> count_next <= FILL_BITS'(DEPTH));
  result_expected : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                     ##5 (~result_valid | (tested[result_slot] & ~resolved[result_slot])));
  request_kind : assert property (@(posedge clk) disable iff (rst !== 1'b0) ##5 (~req_valid
    | (req.kind == REC_ROW) | (req.kind == REC_MERGE) | (req.kind == REC_SEG) | (req.kind == REC_END)));

endmodule
