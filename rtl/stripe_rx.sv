module stripe_rx
  import lsd_pkg::*;
(
  input  logic clk,
  input  logic rst,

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
  output frame_cfg_t frame_cfg,

  // frame control
  output logic frame_busy,
  input  logic frame_done,
  input  logic queue_ready,
  input  logic emit_last,
  output logic end_push,
  output logic frame_short,

  // beats into the pipeline
  output logic step_request,
  output logic beat_sof,
  output logic beat_tail,
  output logic [8:0] beat_index,
  output logic [8*PIXELS_PER_CLOCK-1:0] beat_pixels,

  // frame constants
  output logic [8:0] row_last_beat,
  output logic [8:0] owned_last_beat,
  output logic signed [13:0] last_row,
  output logic signed [14:0] column_low,
  output logic signed [14:0] column_high
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_FLUSH,
    STATE_FINISH,
    STATE_WAIT
  } rx_state_t;

  localparam frame_cfg_t RESET_CONFIG = '{RESET_LOW, RESET_HIGH, RESET_FLOOR, RESET_TOLERANCE, RESET_TAU, RESET_NMIN,
                                         RESET_LMIN, RESET_HEIGHT, RESET_OWNED, RESET_WIDTH, RESET_TAG};

  rx_state_t state;
  frame_cfg_t shadow;
  frame_cfg_t shadow_next;
  logic [8:0] column;
  logic [12:0] row;
  logic emission_done;
  logic step_pending;
  logic odd_row;
  logic frame_start;
  logic [12:0] column_base;

  logic accept;
  logic take_sof;
  logic take_pixel;
  logic flush_over;
  logic internal_step;
  logic row_complete;
  logic [12:0] rows_done;

  // the block counts N/2 beats a row itself; pix_eol is checked at the top
  logic unused_eol;
  assign unused_eol = pix_eol;

  // register bits not listed are ignored
  logic [4:0] unused_data;
  assign unused_data = cfg_data[31:27];

  // shadow registers
  always_comb begin
    shadow_next = shadow;
    if (cfg_valid) begin
      case (cfg_addr)
        CFG_THRESH: begin
          shadow_next.low = cfg_data[10:0];
          shadow_next.high = cfg_data[26:16];
        end
        CFG_FLOOR: begin
          shadow_next.floor = cfg_data[10:0];
          shadow_next.tolerance = cfg_data[18:16];
        end
        CFG_CLOSE: begin
          shadow_next.tau = cfg_data[7:0];
          shadow_next.nmin = cfg_data[21:8];
        end
        CFG_LENGTH: begin
          shadow_next.lmin = cfg_data[9:0];
        end
        CFG_GEOMETRY: begin
          shadow_next.height = cfg_data[12:0];
          shadow_next.owned = cfg_data[25:16];
        end
        CFG_FRAME: begin
          shadow_next.width = cfg_data[12:0];
          shadow_next.tag = cfg_data[23:16];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow <= RESET_CONFIG;
    end else begin
      shadow <= shadow_next;
    end
  end

  // handshake and steps
  // An SOF is held at the port until the open frame has ended and its end record has been taken, so that
  // the frame configuration is copied at the handshake.
  assign pix_ready = queue_ready & ((state == STATE_RUN & ~pix_sof) | state == STATE_IDLE);
  assign accept = pix_valid & pix_ready;
  assign take_sof = accept & pix_sof & (state == STATE_IDLE);
  assign take_pixel = accept & (state == STATE_RUN);
  assign flush_over = emission_done | last_row[13];
  assign internal_step = queue_ready & (state == STATE_FLUSH) & ~flush_over;
  assign step_request = take_sof | take_pixel | internal_step;
  assign end_push = (state == STATE_FINISH) & queue_ready & ~step_pending;
  assign frame_busy = state != STATE_IDLE;

  assign row_complete = take_pixel & (column == row_last_beat);
  assign rows_done = row + 13'd1;

  // frame control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      frame_cfg <= RESET_CONFIG;
      column <= '0;
      row <= '0;
      row_last_beat <= '0;
      owned_last_beat <= '0;
      odd_row <= 1'b0;
      last_row <= '0;
      frame_short <= 1'b0;
      emission_done <= 1'b0;
      step_pending <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      step_pending <= step_request;
      frame_start <= take_sof;
      if (emit_last) begin
        emission_done <= 1'b1;
      end

      // The row end compare of the second beat still sees the last frame's constants, which are 4 or more
      // (0 after reset), so it cannot match column 1.
      if (frame_start) begin
        row_last_beat <= frame_cfg.owned[9:1] + 9'd3;
        owned_last_beat <= frame_cfg.owned[9:1] + 9'd1;
        odd_row <= frame_cfg.owned[1];
        last_row <= signed'({1'b0, frame_cfg.height}) - 14'sd5;
      end

      case (state)
        STATE_IDLE: begin
          if (take_sof) begin
            state <= STATE_RUN;
            frame_cfg <= shadow_next;
            column <= 9'd1;
            row <= '0;
            frame_short <= 1'b0;
            emission_done <= 1'b0;
          end
        end

        STATE_RUN: begin
          if (take_pixel) begin
            if (row_complete) begin
              row <= rows_done;
              column <= '0;
              if (rows_done == frame_cfg.height) begin
                state <= STATE_FLUSH;
              end
            end else begin
              column <= column + 9'd1;
            end
          end else if (pix_valid & pix_sof) begin
            // short frame: the incomplete row is dropped and the complete ones are flushed out
            state <= STATE_FLUSH;
            frame_short <= 1'b1;
            last_row <= signed'({1'b0, row}) - 14'sd5;
          end
        end

        STATE_FLUSH: begin
          if (flush_over) begin
            state <= STATE_FINISH;
          end else if (internal_step) begin
            column <= (column == row_last_beat) ? 9'd0 : column + 9'd1;
          end
        end

        STATE_FINISH: begin
          if (end_push) begin
            state <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (frame_done) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // beat register, consumed by the pipeline at the next step
  // The last beat of a row of an odd number of beats is a tail beat: its columns stay in registers in each unit
  // instead of the row buffers, so that every buffer word is still read once and written once a row.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_sof <= 1'b0;
      beat_tail <= 1'b0;
      beat_index <= '0;
    end else if (step_request) begin
      beat_sof <= take_sof;
      beat_tail <= odd_row & (column == row_last_beat) & ~take_sof;
      beat_index <= take_sof ? 9'd0 : column;
    end
  end

  always_ff @(posedge clk) begin
    if (take_sof | take_pixel) begin
      beat_pixels <= pix_data;
    end
  end

  // valid owned columns: frame columns 4 .. FW-5 less the stripe's first frame column
  always_ff @(posedge clk) begin
    column_base <= ({3'd0, frame_cfg.owned} & {13{stripe_id[0]}})
                 + ({2'd0, frame_cfg.owned, 1'b0} & {13{stripe_id[1]}})
                 + ({1'd0, frame_cfg.owned, 2'b0} & {13{stripe_id[2]}});
    column_low <= 15'sd4 - signed'({2'b0, column_base});
    column_high <= signed'({2'b0, frame_cfg.width}) - 15'sd5 - signed'({2'b0, column_base});
  end

endmodule
