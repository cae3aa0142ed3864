module seg_egress #(
  // bits above the short-frame flag of a segment record are 0 and are not stored
  parameter int RECORD_BITS = 81
) (
  // write side, clk_core
  input  logic clk_core,
  input  logic rst_core,
  input  logic scan_en,
  input  logic write_valid,
  input  logic [RECORD_BITS:0] write_data,
  input  logic write_wake,
  output logic write_ready,
  output logic write_dropped,
  output logic flush_active,

  // read side and East port, clk_noc
  input  logic clk_noc,
  input  logic rst_noc,
  input  logic rst_noc_early,
  output logic [127:0] seg_tdata,
  output logic seg_tlast,
  output logic seg_tvalid,
  input  logic seg_tready
);

  localparam int DEPTH = 16;
  localparam int PTR_BITS = 5;
  localparam int SETTLE_CYCLES = 4;
  localparam int CLEAR_CYCLES = 2;

  // end-of-frame record flagged aborted, tag 0
  localparam logic [RECORD_BITS-1:0] ABORT_RECORD = (RECORD_BITS'(1) << 79) | (RECORD_BITS'(1) << 78);

  typedef enum logic [2:0] {
    WRITE_START,
    WRITE_REQUEST,
    WRITE_SETTLE,
    WRITE_RELEASE,
    WRITE_RUN
  } write_state_t;

  typedef enum logic [2:0] {
    READ_HOLD,
    READ_RUN,
    READ_DRAIN,
    READ_ABORT,
    READ_CLEAR,
    READ_ACK
  } read_state_t;

  logic [RECORD_BITS:0] storage [DEPTH];

  // write side
  write_state_t write_state;
  logic flush_request;
  logic drop_mode;
  logic [PTR_BITS-1:0] write_pointer;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] read_gray_core;
  logic flush_ack_core;
  logic flush_need_core;
  logic [2:0] settle_count;
  logic fifo_full;
  logic write_enable;
  logic [PTR_BITS-1:0] write_pointer_next;
  logic storage_enable;
  logic storage_clock;

  // read side
  read_state_t read_state;
  logic flush_ack;
  logic flush_need;
  logic [PTR_BITS-1:0] read_pointer;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] fetch_pointer;
  logic [PTR_BITS-1:0] fetch_gray;
  logic [PTR_BITS-1:0] write_gray_noc;
  logic flush_request_noc;
  logic frame_open;
  logic [1:0] clear_count;
  logic read_run;
  logic fetch;
  logic take;
  logic [1:0] staged;
  logic [RECORD_BITS:0] stage [2];
  logic [PTR_BITS-1:0] read_pointer_next;
  logic [PTR_BITS-1:0] fetch_pointer_next;

  // clock gate of the read side's data registers (the stage and the East port's data)
  logic noc_on;
  logic noc_data_clock;

  // East port: the port registers drive the pins alone, and twins of valid and last serve the read side
  logic present_valid;
  logic present_last;
  logic advance;
  logic abort_load;
  logic open_after;
  logic [RECORD_BITS-1:0] port_data;

  // crossings
  lsd_sync #(.WIDTH(PTR_BITS)) u_sync_read_gray (
    .clk(clk_core),
    .rst(rst_core),
    .async_in(read_gray),
    .sync_out(read_gray_core)
  );

  lsd_sync #(.WIDTH(2)) u_sync_flush_status (
    .clk(clk_core),
    .rst(rst_core),
    .async_in({flush_need, flush_ack}),
    .sync_out({flush_need_core, flush_ack_core})
  );

  lsd_sync #(.WIDTH(PTR_BITS)) u_sync_write_gray (
    .clk(clk_noc),
    .rst(rst_noc),
    .async_in(write_gray),
    .sync_out(write_gray_noc)
  );

  lsd_sync #(.WIDTH(1)) u_sync_flush_request (
    .clk(clk_noc),
    .rst(rst_noc),
    .async_in(flush_request),
    .sync_out(flush_request_noc)
  );

  // write side flush handshake: a core reset raises the request at once and keeps the write pointer, which clears
  // only after the read side has stopped and acknowledged
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      write_state <= WRITE_REQUEST;
      flush_request <= 1'b1;
      drop_mode <= 1'b0;
      settle_count <= '0;
    end else begin
      case (write_state)
        WRITE_START: begin
          if (!flush_ack_core) begin
            flush_request <= 1'b1;
            write_state <= WRITE_REQUEST;
          end
        end
        WRITE_REQUEST: begin
          if (flush_ack_core) begin
            settle_count <= 3'(SETTLE_CYCLES);
            write_state <= WRITE_SETTLE;
          end
        end
        WRITE_SETTLE: begin
          if (settle_count == 3'd0) begin
            flush_request <= 1'b0;
            write_state <= WRITE_RELEASE;
          end else begin
            settle_count <= settle_count - 3'd1;
          end
        end
        WRITE_RELEASE: begin
          if (!flush_ack_core) begin
            drop_mode <= 1'b0;
            write_state <= WRITE_RUN;
          end
        end
        default: begin
          if (flush_need_core) begin
            drop_mode <= 1'b1;
            write_state <= WRITE_START;
          end
        end
      endcase
    end
  end

  // write pointer: kept through a core reset, cleared only once the read side has stopped and acknowledged
  assign fifo_full = write_gray == {~read_gray_core[PTR_BITS-1:PTR_BITS-2], read_gray_core[PTR_BITS-3:0]};
  assign write_enable = write_valid && (write_state == WRITE_RUN) && !fifo_full;
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge clk_core) begin
    if (write_state == WRITE_REQUEST && flush_ack_core) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // the storage is written only in a cycle whose write_valid was known one cycle ahead
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      storage_enable <= 1'b1;
    end else begin
      storage_enable <= write_wake;
    end
  end

  lsd_clock_gate u_storage_gate (
    .clk(clk_core),
    .enable(storage_enable),
    .scan_en(scan_en),
    .gated_clk(storage_clock)
  );

  always_ff @(posedge storage_clock) begin
    if (write_enable) begin
      storage[write_pointer[PTR_BITS-2:0]] <= write_data;
    end
  end

  assign write_ready = (write_state == WRITE_RUN) ? !fifo_full : drop_mode;
  assign write_dropped = write_valid && (write_state != WRITE_RUN) && drop_mode;
  assign flush_active = write_state != WRITE_RUN;

  // read side flush handshake
  always_ff @(posedge clk_noc) begin
    if (rst_noc) begin
      read_state <= READ_HOLD;
      flush_ack <= 1'b0;
      flush_need <= 1'b1;
      clear_count <= '0;
    end else begin
      case (read_state)
        READ_HOLD: begin
          if (flush_request_noc) begin
            flush_need <= 1'b0;
            clear_count <= 2'(CLEAR_CYCLES);
            read_state <= READ_CLEAR;
          end
        end
        READ_RUN: begin
          if (flush_request_noc) begin
            read_state <= READ_DRAIN;
          end
        end
        READ_DRAIN: begin
          if (advance) begin
            if (open_after) begin
              read_state <= READ_ABORT;
            end else begin
              clear_count <= 2'(CLEAR_CYCLES);
              read_state <= READ_CLEAR;
            end
          end
        end
        READ_ABORT: begin
          if (seg_tready) begin
            clear_count <= 2'(CLEAR_CYCLES);
            read_state <= READ_CLEAR;
          end
        end
        READ_CLEAR: begin
          if (clear_count == 2'd0) begin
            flush_ack <= 1'b1;
            read_state <= READ_ACK;
          end else begin
            clear_count <= clear_count - 2'd1;
          end
        end
        default: begin
          if (!flush_request_noc) begin
            flush_ack <= 1'b0;
            read_state <= READ_RUN;
          end
        end
      endcase
    end
  end

  // the read side fetches up to two records ahead into the stage, from registered state only, and the East port
  // takes them from there; the read pointer, which the write side sees, counts the records taken, so that the
  // stage is part of the FIFO. Both pointers are never reset and clear while the write side waits.
  assign read_run = (read_state == READ_RUN) && !flush_request_noc && !rst_noc_early;
  assign fetch = read_run && (fetch_gray != write_gray_noc) && (staged != 2'd2) && noc_on;
  assign advance = !present_valid || seg_tready;
  assign take = read_run && advance && (staged != 2'd0);
  assign read_pointer_next = read_pointer + 5'd1;
  assign fetch_pointer_next = fetch_pointer + 5'd1;

  always_ff @(posedge clk_noc) begin
    if (read_state == READ_CLEAR) begin
      read_pointer <= '0;
      read_gray <= '0;
      fetch_pointer <= '0;
      fetch_gray <= '0;
    end else begin
      if (take) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      if (fetch) begin
        fetch_pointer <= fetch_pointer_next;
        fetch_gray <= fetch_pointer_next ^ (fetch_pointer_next >> 1);
      end
    end
  end

  always_ff @(posedge clk_noc) begin
    if (rst_noc || read_state == READ_CLEAR) begin
      staged <= '0;
    end else begin
      staged <= staged + {1'b0, fetch} - {1'b0, take};
    end
  end

  // the stage and the port data load only on a fetch, a take or an abort record. A take needs a staged record, which
  // a fetch of the cycle before or the stage's count already shows, and an abort record needs the drain, which the
  // read state or the flush request shows a cycle ahead; a fetch, which follows the synchronized write pointer, waits
  // for the gate to be open
  always_ff @(posedge clk_noc) begin
    noc_on <= rst_noc || (fetch_gray != write_gray_noc) || (staged != 2'd0) || (read_state != READ_RUN)
              || flush_request_noc;
  end

  lsd_clock_gate u_noc_data_gate (
    .clk(clk_noc),
    .enable(noc_on),
    .scan_en(scan_en),
    .gated_clk(noc_data_clock)
  );

  always_ff @(posedge noc_data_clock) begin
    if (fetch) begin
      stage[fetch_pointer[0]] <= storage[fetch_pointer[PTR_BITS-2:0]];
    end
  end

  // East port, quiet from the third edge of a NoC reset, one before the rest of the read side
  // the frame is open after the drain's last beat when that beat, completed in this cycle, has no last, or with
  // no beat on offer when it was open before
  assign open_after = present_valid ? !present_last : frame_open;
  assign abort_load = (read_state == READ_DRAIN) && advance && open_after;
  assign port_data = take ? stage[read_pointer[0]][RECORD_BITS-1:0] : ABORT_RECORD;

  always_ff @(posedge clk_noc) begin
    if (rst_noc || rst_noc_early) begin
      seg_tvalid <= 1'b0;
      seg_tlast <= 1'b0;
      present_valid <= 1'b0;
      present_last <= 1'b0;
    end else if (take || abort_load) begin
      seg_tvalid <= 1'b1;
      seg_tlast <= !take || stage[read_pointer[0]][RECORD_BITS];
      present_valid <= 1'b1;
      present_last <= !take || stage[read_pointer[0]][RECORD_BITS];
    end else if (present_valid && seg_tready) begin
      seg_tvalid <= 1'b0;
      present_valid <= 1'b0;
    end
  end

  always_ff @(posedge noc_data_clock) begin
    if (take || abort_load) begin
      seg_tdata[RECORD_BITS-1:0] <= port_data;
    end
  end

  assign seg_tdata[127:RECORD_BITS] = '0;

  // a frame is open on the East port from a beat without last until a beat with last
  always_ff @(posedge clk_noc) begin
    if (rst_noc) begin
      frame_open <= 1'b0;
    end else if (present_valid && seg_tready) begin
      frame_open <= !present_last;
    end
  end

endmodule
