module pix_ingress
  import lsd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_early,
  input  logic scan_en,

  // west port
  input  logic [159:0] pix_tdata,
  input  logic [1:0] pix_tuser,
  input  logic pix_tlast,
  input  logic pix_tvalid,
  output logic pix_tready,

  // lanes to the partitions
  output logic [STRIPES-1:0][8*PIXELS_PER_CLOCK-1:0] lane_data,
  output logic [STRIPES-1:0] lane_valid,
  output logic [STRIPES-1:0] lane_sof,
  output logic [STRIPES-1:0] lane_eol,
  input  logic [STRIPES-1:0] lane_ready,

  // configuration broadcast
  output logic [7:0] cfg_addr,
  output logic [31:0] cfg_data,
  output logic cfg_valid,

  // frame token for the back end
  output logic token_valid,
  output logic [9:0] token_owned,
  output logic [2:0] token_tolerance,
  output logic [7:0] token_tau,
  output logic [COUNT_BITS-1:0] token_nmin,
  output logic [9:0] token_lmin,
  output logic [TAG_BITS-1:0] token_tag,
  input  logic token_take,

  // immediate registers and events
  output logic [1:0] irq_enable,
  output logic [1:0] irq_clear,
  output logic count_clear,
  output logic frame_start,
  output logic [1:0] input_errors
);

  localparam int LANE_BITS = 8 * PIXELS_PER_CLOCK;
  localparam int LANE_DEPTH = 8;
  localparam int BEAT_BITS = 163;
  localparam int HOLD_CYCLES = 8;
  localparam int GUARD_CYCLES = 4;

  typedef struct packed {
    logic sof;
    logic eol;
    logic [LANE_BITS-1:0] data;
  } lane_entry_t;

  // west skid: head and one spare beat
  logic head_valid;
  logic skid_valid;
  logic [BEAT_BITS-1:0] head_beat;
  logic [BEAT_BITS-1:0] skid_beat;
  logic head_take;
  logic accept;
  logic head_valid_next;
  logic skid_valid_next;
  logic [3:0] hold_count;
  logic ready;

  // head decode
  logic [159:0] head_data;
  logic [1:0] head_user;
  logic head_last;
  logic head_pixel;
  logic head_sof;
  logic head_config;

  // frame state
  logic frame_open;
  logic [8:0] beat_index;
  logic [8:0] beats_last;
  logic [12:0] row_count;
  logic [12:0] frame_height;
  logic [8:0] beat_index_use;
  logic [8:0] beats_last_use;
  logic [12:0] row_count_use;
  logic [12:0] frame_height_use;
  logic row_end;
  logic push;
  logic pixel_take;

  // shadow registers of the fields the top uses; the partitions keep their own
  logic [2:0] shadow_tolerance;
  logic [7:0] shadow_tau;
  logic [COUNT_BITS-1:0] shadow_nmin;
  logic [9:0] shadow_lmin;
  logic [12:0] shadow_height;
  logic [9:0] shadow_owned;
  logic [TAG_BITS-1:0] shadow_tag;

  // configuration engine
  logic config_busy;
  logic [1:0] config_index;
  logic [2:0] guard_count;
  logic drained;
  logic [7:0] write_addr;
  logic [31:0] write_data;

  // lanes
  lane_entry_t lane_store [STRIPES][LANE_DEPTH];
  logic [STRIPES-1:0][2:0] lane_write_pointer;
  logic [STRIPES-1:0][2:0] lane_read_pointer;
  logic [STRIPES-1:0][3:0] lane_count;
  logic [STRIPES-1:0] lane_pop;
  logic lane_room;
  logic [STRIPES-1:0] lane_fits;
  logic [STRIPES-1:0] lane_empty;
  lane_entry_t [STRIPES-1:0] lane_entry_in;
  logic lane_clock;
  logic lane_enable;

  // root clock gate of everything behind the West skid
  logic clock_on;
  logic ingress_clk;

  // west port capture; pix_tready has a twin inside, so that its register drives the pin alone
  assign accept = pix_tvalid && ready;

  always_comb begin
    if (!head_valid || head_take) begin
      head_valid_next = skid_valid || accept;
      skid_valid_next = skid_valid && accept;
    end else begin
      head_valid_next = 1'b1;
      skid_valid_next = skid_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      pix_tready <= 1'b0;
      ready <= 1'b0;
      hold_count <= 4'(HOLD_CYCLES);
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      if (hold_count != 4'd0) begin
        hold_count <= hold_count - 4'd1;
      end
      // low until the eighth edge after the logic leaves reset
      pix_tready <= !skid_valid_next && (hold_count <= 4'd1);
      ready <= !skid_valid_next && (hold_count <= 4'd1);
    end
    // low from the third edge of a reset, one before the rest of the unit
    if (rst_early) begin
      pix_tready <= 1'b0;
      ready <= 1'b0;
    end
  end

  // the beat registers load without regard to pix_tvalid, which then drives only the valid bits and pix_tready
  always_ff @(posedge clk) begin
    if (!head_valid || head_take) begin
      head_beat <= skid_valid ? skid_beat : {pix_tlast, pix_tuser, pix_tdata};
    end
    if (!skid_valid) begin
      skid_beat <= {pix_tlast, pix_tuser, pix_tdata};
    end
  end

  // root clock gate: the frame counters, configuration engine, shadows and lane fifos stop while no beat is in the skid
  // or about to enter it and nothing of theirs is pending; the West skid, which takes the port, stays on the root clock
  always_ff @(posedge clk) begin
    clock_on <= rst || head_valid_next || head_valid || config_busy || token_valid || frame_start
                || (input_errors != '0) || cfg_valid || (irq_clear != '0) || count_clear || !lane_room
                || (guard_count != 3'(GUARD_CYCLES)) || (lane_count != '0) || (lane_valid != '0);
  end

  lsd_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_on),
    .scan_en(scan_en),
    .gated_clk(ingress_clk)
  );

  // beat kind
  assign head_data = head_beat[159:0];
  assign head_user = head_beat[161:160];
  assign head_last = head_beat[162];
  assign head_pixel = !head_user[1];
  assign head_sof = head_user == 2'b01;
  assign head_config = head_user == 2'b10;

  // a start of frame begins a row count of its own configuration
  always_comb begin
    if (head_sof) begin
      beat_index_use = '0;
      row_count_use = '0;
      beats_last_use = 9'({1'b0, shadow_owned[9:1]} + 10'd3);
      frame_height_use = shadow_height;
    end else begin
      beat_index_use = beat_index;
      row_count_use = row_count;
      beats_last_use = beats_last;
      frame_height_use = frame_height;
    end
  end

  assign row_end = beat_index_use == beats_last_use;
  assign pixel_take = head_valid && head_pixel && (frame_open || head_sof);

  // a start of frame waits until the back end took the previous token
  assign push = pixel_take && lane_room && !(head_sof && token_valid);

  always_comb begin
    head_take = 1'b0;
    if (head_valid) begin
      if (head_config) begin
        head_take = config_busy && (config_index == 2'd3);
      end else if (pixel_take) begin
        head_take = push;
      end else begin
        head_take = 1'b1;
      end
    end
  end

  // frame and row counters
  always_ff @(posedge ingress_clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      token_valid <= 1'b0;
      frame_start <= 1'b0;
      input_errors <= '0;
    end else begin
      frame_start <= push && head_sof;
      input_errors <= '0;
      if (head_valid && head_take && !head_config) begin
        if (!pixel_take) begin
          input_errors <= 2'd1;
        end else begin
          input_errors <= {1'b0, head_last != row_end} + {1'b0, head_sof && frame_open};
        end
      end
      if (push) begin
        frame_open <= !(row_end && (row_count_use + 13'd1 == frame_height_use));
      end
      if (push && head_sof) begin
        token_valid <= 1'b1;
      end else if (token_take) begin
        token_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge ingress_clk) begin
    if (push) begin
      beat_index <= row_end ? 9'd0 : beat_index_use + 9'd1;
      row_count <= row_end ? row_count_use + 13'd1 : row_count_use;
      beats_last <= beats_last_use;
      frame_height <= frame_height_use;
    end
    if (push && head_sof) begin
      token_owned <= shadow_owned;
      token_tolerance <= shadow_tolerance;
      token_tau <= shadow_tau;
      token_nmin <= shadow_nmin;
      token_lmin <= shadow_lmin;
      token_tag <= shadow_tag;
    end
  end

  // configuration beat: waits until every lane has handed its beats over, then writes one address a cycle
  assign drained = (lane_count == '0) && (lane_valid == '0) && (lane_ready == '1);
  assign write_addr = head_data[40 * config_index + 32 +: 8];
  assign write_data = head_data[40 * config_index +: 32];

  always_ff @(posedge ingress_clk) begin
    if (rst) begin
      config_busy <= 1'b0;
      config_index <= '0;
      guard_count <= 3'(GUARD_CYCLES);
    end else if (head_valid && head_config && !config_busy) begin
      if (!drained) begin
        guard_count <= 3'(GUARD_CYCLES);
      end else if (guard_count != 3'd0) begin
        guard_count <= guard_count - 3'd1;
      end else begin
        config_busy <= 1'b1;
        config_index <= '0;
      end
    end else begin
      guard_count <= 3'(GUARD_CYCLES);
      if (config_busy) begin
        config_index <= config_index + 2'd1;
        if (config_index == 2'd3) begin
          config_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge ingress_clk) begin
    if (rst) begin
      shadow_tolerance <= RESET_TOLERANCE;
      shadow_tau <= RESET_TAU;
      shadow_nmin <= RESET_NMIN;
      shadow_lmin <= RESET_LMIN;
      shadow_height <= RESET_HEIGHT;
      shadow_owned <= RESET_OWNED;
      shadow_tag <= RESET_TAG;
      irq_enable <= 2'b11;
      irq_clear <= '0;
      count_clear <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      irq_clear <= '0;
      count_clear <= 1'b0;
      cfg_valid <= config_busy && (write_addr != 8'h00);
      if (config_busy) begin
        case (write_addr)
          CFG_FLOOR: begin
            shadow_tolerance <= write_data[18:16];
          end
          CFG_CLOSE: begin
            shadow_tau <= write_data[7:0];
            shadow_nmin <= write_data[21:8];
          end
          CFG_LENGTH: begin
            shadow_lmin <= write_data[9:0];
          end
          CFG_GEOMETRY: begin
            shadow_height <= write_data[12:0];
            shadow_owned <= write_data[25:16];
          end
          CFG_FRAME: begin
            shadow_tag <= write_data[23:16];
          end
          CFG_IRQ: begin
            irq_enable <= write_data[1:0];
            irq_clear <= write_data[9:8];
            count_clear <= write_data[16];
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge ingress_clk) begin
    cfg_addr <= write_addr;
    cfg_data <= write_data;
  end

  // the lane store is written only from a valid head, known one cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable <= 1'b1;
    end else begin
      lane_enable <= head_valid_next;
    end
  end

  lsd_clock_gate u_lane_gate (
    .clk(clk),
    .enable(lane_enable),
    .scan_en(scan_en),
    .gated_clk(lane_clock)
  );

  // room for a beat in every lane, from the counts of the cycle before: a lane that held at most DEPTH - 2 then
  // holds at most DEPTH - 1 now, so the push decision needs no count of this cycle from across the spine
  always_ff @(posedge ingress_clk) begin
    if (rst) begin
      lane_room <= 1'b0;
    end else begin
      lane_room <= lane_fits == '1;
    end
  end

  // lane fifos and their output registers
  for (genvar s = 0; s < STRIPES; s++) begin : g_lane
    assign lane_entry_in[s] = '{sof: head_sof, eol: row_end, data: head_data[LANE_BITS * s +: LANE_BITS]};
    assign lane_fits[s] = lane_count[s] <= 4'(LANE_DEPTH - 2);
    assign lane_empty[s] = lane_count[s] == 4'd0;
    // a beat moves when valid and ready meet at the partition pins, so lane_ready drives only this register's load
    assign lane_pop[s] = !lane_empty[s] && (!lane_valid[s] || lane_ready[s]);

    always_ff @(posedge ingress_clk) begin
      if (rst) begin
        lane_write_pointer[s] <= '0;
        lane_read_pointer[s] <= '0;
        lane_count[s] <= '0;
        lane_valid[s] <= 1'b0;
      end else begin
        if (push) begin
          lane_write_pointer[s] <= lane_write_pointer[s] + 3'd1;
        end
        if (lane_pop[s]) begin
          lane_read_pointer[s] <= lane_read_pointer[s] + 3'd1;
        end
        lane_count[s] <= lane_count[s] + {3'd0, push} - {3'd0, lane_pop[s]};
        if (!lane_valid[s] || lane_ready[s]) begin
          lane_valid[s] <= !lane_empty[s];
        end
      end
    end

    always_ff @(posedge lane_clock) begin
      if (push) begin
        lane_store[s][lane_write_pointer[s]] <= lane_entry_in[s];
      end
    end

    always_ff @(posedge ingress_clk) begin
      if (lane_pop[s]) begin
        lane_data[s] <= lane_store[s][lane_read_pointer[s]].data;
        lane_sof[s] <= lane_store[s][lane_read_pointer[s]].sof;
        lane_eol[s] <= lane_store[s][lane_read_pointer[s]].eol;
      end
    end
  end

endmodule
