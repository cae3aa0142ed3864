module lsd_stripe
  import lsd_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [STRIPE_SCAN_CHAINS-1:0] scan_in,
  output logic [STRIPE_SCAN_CHAINS-1:0] scan_out,

  // pixels in
  input  logic [8*PIXELS_PER_CLOCK-1:0] pix_data,
  input  logic pix_valid,
  input  logic pix_sof,
  input  logic pix_eol,
  output logic pix_ready,

  // configuration in
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic cfg_valid,
  input  logic [2:0] stripe_id,

  // records out
  output logic [127:0] frag_data,
  output logic frag_valid,
  output logic frag_last,
  input  logic frag_ready,

  // status out
  output logic stat_busy,
  output logic stat_overflow,
  output logic stat_frame_done
);

  localparam int LANE_BITS = 8 * PIXELS_PER_CLOCK;
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_POINTER_BITS = 3;
  localparam int QUEUE_COUNT_BITS = QUEUE_POINTER_BITS + 1;
  // free slots kept for the four writes of a configuration beat
  localparam int CONFIG_RESERVE = 4;

  // inbound entry: a pixel beat {sof, eol, data} or a configuration write {addr, data}
  typedef struct packed {
    logic configuration;
    logic [39:0] payload;
  } inbound_t;

  logic rst;
  logic [2:0] stripe_id_port;
  logic queue_gate_enable;
  logic queue_clk;

  // port registers
  logic [LANE_BITS-1:0] pix_data_port;
  logic pix_valid_port;
  logic pix_sof_port;
  logic pix_eol_port;
  logic pix_ready_sent;
  logic [7:0] cfg_addr_port;
  logic [31:0] cfg_data_port;
  logic cfg_valid_port;
  logic pix_taken;

  // inbound queue
  inbound_t queue [QUEUE_DEPTH];
  logic [QUEUE_POINTER_BITS-1:0] queue_write_pointer;
  logic [QUEUE_POINTER_BITS-1:0] queue_read_pointer;
  logic [QUEUE_COUNT_BITS-1:0] queue_count;
  logic [QUEUE_COUNT_BITS-1:0] queue_count_next;
  logic [1:0] queue_push_count;
  logic queue_pop;
  inbound_t pixel_entry;
  inbound_t config_entry;
  logic front_valid;
  inbound_t front_entry;
  logic front_taken;

  // front end inputs
  logic [LANE_BITS-1:0] front_pix_data;
  logic front_pix_valid;
  logic front_pix_sof;
  logic front_pix_eol;
  logic front_pix_ready;
  logic [7:0] front_cfg_addr;
  logic [31:0] front_cfg_data;
  logic front_cfg_valid;

  // between the units
  frame_cfg_t frame_cfg;
  logic frame_busy;
  logic frame_done;
  logic frame_overflow;
  logic edge_valid;
  logic edge_ready;
  logic [1:0] edge_flag;
  logic [7:0] edge_bin;
  logic [9:0] edge_col;
  logic [11:0] edge_row;
  logic edge_row_last;
  logic edge_end;
  logic edge_short;
  logic req_valid;
  logic req_ready;
  track_req_t req;
  logic [127:0] tx_data;
  logic tx_valid;
  logic tx_last;
  logic tx_ready;

  // record port register and its spare
  logic [127:0] spare_data;
  logic spare_last;
  logic spare_valid;
  logic port_free;

  // reset, one register from rst_n
  always_ff @(posedge clk_core) begin
    rst <= ~rst_n;
  end

  // the stripe number is tied at the top, but it is registered like every other port
  always_ff @(posedge clk_core) begin
    stripe_id_port <= stripe_id;
  end

  // chains are stitched in the layout
  assign scan_out = '0;

  // pixel and configuration ports
  always_ff @(posedge clk_core) begin
    pix_data_port <= pix_data;
    pix_sof_port <= pix_sof;
    pix_eol_port <= pix_eol;
    cfg_addr_port <= cfg_addr;
    cfg_data_port <= cfg_data;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      pix_valid_port <= 1'b0;
      pix_ready_sent <= 1'b0;
      cfg_valid_port <= 1'b0;
    end else begin
      pix_valid_port <= pix_valid;
      pix_ready_sent <= pix_ready;
      cfg_valid_port <= cfg_valid;
    end
  end

  // a beat was transferred at the last edge when pix_ready was 1 there
  assign pix_taken = pix_valid_port & pix_ready_sent;

  // inbound queue: configuration writes stay behind the pixel beats taken before them, so that a start of frame
  // still queued copies the shadow registers as they were when it was taken; a write that arrives with a beat
  // belongs to an earlier configuration beat and goes first
  assign config_entry = '{configuration: 1'b1, payload: {cfg_addr_port, cfg_data_port}};
  assign pixel_entry = '{configuration: 1'b0, payload: 40'({pix_sof_port, pix_eol_port, pix_data_port})};
  assign queue_push_count = 2'(cfg_valid_port) + 2'(pix_taken);
  assign queue_pop = (queue_count != '0) & (~front_valid | front_taken);
  assign queue_count_next = queue_count + QUEUE_COUNT_BITS'(queue_push_count) - QUEUE_COUNT_BITS'(queue_pop);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      queue_gate_enable <= 1'b0;
    end else begin
      queue_gate_enable <= pix_valid | cfg_valid | (queue_count_next != '0);
    end
  end

  lsd_clock_gate u_queue_gate (
    .clk(clk_core),
    .enable(queue_gate_enable),
    .scan_en(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge clk_core) begin
    if (rst) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
      pix_ready <= 1'b0;
      front_valid <= 1'b0;
    end else begin
      queue_write_pointer <= queue_write_pointer + QUEUE_POINTER_BITS'(queue_push_count);
      queue_read_pointer <= queue_read_pointer + QUEUE_POINTER_BITS'(queue_pop);
      queue_count <= queue_count_next;
      // room for a beat still in the port register, one more at the next edge, and a configuration beat
      pix_ready <= (32'(queue_count_next) + 32'(pix_ready) + 1 + CONFIG_RESERVE) <= QUEUE_DEPTH;
      if (~front_valid | front_taken) begin
        front_valid <= queue_count != '0;
      end
    end
  end

  always_ff @(posedge queue_clk) begin
    if (cfg_valid_port) begin
      queue[queue_write_pointer] <= config_entry;
    end
    if (pix_taken) begin
      queue[queue_write_pointer + QUEUE_POINTER_BITS'(cfg_valid_port)] <= pixel_entry;
    end
    if (queue_pop) begin
      front_entry <= queue[queue_read_pointer];
    end
  end

  // a configuration write is taken in the cycle it is shown
  assign front_taken = front_entry.configuration | front_pix_ready;
  assign front_pix_valid = front_valid & ~front_entry.configuration;
  assign front_pix_data = front_entry.payload[LANE_BITS-1:0];
  assign front_pix_eol = front_entry.payload[LANE_BITS];
  assign front_pix_sof = front_entry.payload[LANE_BITS+1];
  assign front_cfg_valid = front_valid & front_entry.configuration;
  assign front_cfg_addr = front_entry.payload[39:32];
  assign front_cfg_data = front_entry.payload[31:0];

  // units
  stripe_front u_front (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .pix_data(front_pix_data),
    .pix_valid(front_pix_valid),
    .pix_sof(front_pix_sof),
    .pix_eol(front_pix_eol),
    .pix_ready(front_pix_ready),
    .cfg_addr(front_cfg_addr),
    .cfg_data(front_cfg_data),
    .cfg_valid(front_cfg_valid),
    .stripe_id(stripe_id_port),
    .frame_cfg(frame_cfg),
    .frame_busy(frame_busy),
    .frame_done(frame_done),
    .edge_valid(edge_valid),
    .edge_ready(edge_ready),
    .edge_flag(edge_flag),
    .edge_bin(edge_bin),
    .edge_col(edge_col),
    .edge_row(edge_row),
    .edge_row_last(edge_row_last),
    .edge_end(edge_end),
    .edge_short(edge_short)
  );

  stripe_track u_track (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .frame_cfg(frame_cfg),
    .stripe_id(stripe_id_port),
    .edge_valid(edge_valid),
    .edge_ready(edge_ready),
    .edge_flag(edge_flag),
    .edge_bin(edge_bin),
    .edge_col(edge_col),
    .edge_row(edge_row),
    .edge_row_last(edge_row_last),
    .edge_end(edge_end),
    .edge_short(edge_short),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req(req),
    .frame_overflow(frame_overflow)
  );

  frag_tx u_tx (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .frame_cfg(frame_cfg),
    .stripe_id(stripe_id_port),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req(req),
    .frag_data(tx_data),
    .frag_valid(tx_valid),
    .frag_last(tx_last),
    .frag_ready(tx_ready),
    .frame_done(frame_done)
  );

  // record port: the handshake needs frag_ready in the cycle it is seen, so it drives only the load of the
  // port register, and the units see the state of the spare, which is a register
  assign port_free = ~frag_valid | frag_ready;
  assign tx_ready = ~spare_valid;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      frag_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (port_free) begin
      frag_valid <= spare_valid | tx_valid;
      spare_valid <= 1'b0;
    end else if (tx_valid & tx_ready) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (port_free) begin
      frag_data <= spare_valid ? spare_data : tx_data;
      frag_last <= spare_valid ? spare_last : tx_last;
    end
    if (tx_ready) begin
      spare_data <= tx_data;
      spare_last <= tx_last;
    end
  end

  // status ports
  always_ff @(posedge clk_core) begin
    if (rst) begin
      stat_busy <= 1'b0;
      stat_overflow <= 1'b0;
      stat_frame_done <= 1'b0;
    end else begin
      stat_busy <= frame_busy;
      stat_overflow <= frame_overflow;
      stat_frame_done <= frame_done;
    end
  end

  // checked from the sixth cycle out of reset, past the random start, since the reset acts from edge 6 of the
  // first reset (Interface specification, Resets) and the queue cannot fill sooner
  queue_bound : assert property (@(posedge clk_core) disable iff (rst !== 1'b0)
                                 ##5 (queue_count_next <= QUEUE_COUNT_BITS'(QUEUE_DEPTH)));

endmodule
