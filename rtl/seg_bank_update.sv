module seg_bank_update
  import lsd_pkg::*;
  import track_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic clk,
  input  logic rst,

  // tracker commands, up to two a cycle, in order
  input  logic [1:0] command_valid,
  input  bank_cmd_t command [2],
  output logic command_space,

  // side commands: a close read, or the arrival of merged sums held in the slot's sums register
  input  logic side_valid,
  input  bank_cmd_t side_command,
  input  seg_entry_t slot_sums [MERGE_SLOTS],

  // bank port
  output logic ram_enable,
  output logic ram_write,
  output logic [5:0] ram_address,
  output logic [255:0] ram_write_data,
  input  logic [255:0] ram_read_data,

  // entry read out of the bank: for the row-end sweep, or the sums of an absorbed entry on their way to
  // the survivor
  output logic close_valid,
  input  logic close_taken,
  output logic transfer_valid,
  output logic [ENTRY_BITS-1:0] transfer_dest,
  output logic [SLOT_BITS-1:0] transfer_slot,
  input  logic transfer_taken,
  output seg_entry_t read_entry,

  // merges completed here: absorbed sums renamed in place, or arrived sums added
  output logic [MERGE_SLOTS-1:0] merge_done,

  output logic busy
);

  // side commands never wait for room: one close read and one arrival per merge slot
  localparam int DEPTH = 12;
  localparam int RESERVE = 1 + MERGE_SLOTS;

  // an operation after the product stage
  typedef struct packed {
    logic [1:0] kind;
    logic [ENTRY_BITS-1:0] entry;
    logic open;
    logic [ENTRY_BITS-1:0] dest;
    logic [SLOT_BITS-1:0] slot;
  } bank_op_t;

  // pixels gathered into one delta
  function automatic pixel_delta_t add_delta(input pixel_delta_t a, input pixel_delta_t b);
    pixel_delta_t r;
    r = a;
    r.count = a.count + b.count;
    r.xmin = (b.xmin < a.xmin) ? b.xmin : a.xmin;
    r.xmax = (b.xmax > a.xmax) ? b.xmax : a.xmax;
    r.ymin = (b.ymin < a.ymin) ? b.ymin : a.ymin;
    r.ymax = (b.ymax > a.ymax) ? b.ymax : a.ymax;
    r.touch = a.touch | b.touch;
    r.sx = a.sx + b.sx;
    r.sy = a.sy + b.sy;
    r.sxx = a.sxx + b.sxx;
    r.sxy = a.sxy + b.sxy;
    r.syy = a.syy + b.syy;
    return r;
  endfunction

  function automatic seg_entry_t widen(input pixel_delta_t a);
    seg_entry_t r;
    r.xmin = a.xmin;
    r.xmax = a.xmax;
    r.ymin = a.ymin;
    r.ymax = a.ymax;
    r.count = COUNT_BITS'(a.count);
    r.bin = a.bin;
    r.touch = a.touch;
    r.sx = SX_BITS'(a.sx);
    r.sy = SY_BITS'(a.sy);
    r.sxx = SXX_BITS'(a.sxx);
    r.sxy = SXY_BITS'(a.sxy);
    r.syy = SYY_BITS'(a.syy);
    return r;
  endfunction

  // the add of the read-modify-write; the stored entry keeps its bin
  function automatic seg_entry_t add_entry(input seg_entry_t a, input seg_entry_t b);
    seg_entry_t r;
    logic [COUNT_BITS:0] count;
    r = a;
    count = {1'b0, a.count} + {1'b0, b.count};
    r.count = count[COUNT_BITS] ? COUNT_BITS'(COUNT_MAX) : count[COUNT_BITS-1:0];
    r.xmin = (b.xmin < a.xmin) ? b.xmin : a.xmin;
    r.xmax = (b.xmax > a.xmax) ? b.xmax : a.xmax;
    r.ymin = (b.ymin < a.ymin) ? b.ymin : a.ymin;
    r.ymax = (b.ymax > a.ymax) ? b.ymax : a.ymax;
    r.touch = a.touch | b.touch;
    r.sx = a.sx + b.sx;
    r.sy = a.sy + b.sy;
    r.sxx = a.sxx + b.sxx;
    r.sxy = a.sxy + b.sxy;
    r.syy = a.syy + b.syy;
    return r;
  endfunction

  // command queue, head at slot 0
  bank_cmd_t queue [DEPTH];
  bank_cmd_t queue_next [DEPTH];
  logic [3:0] queue_count;
  logic [3:0] queue_base;
  logic pop;
  logic [1:0] pushes;

  // product stages: four-bit slices of the multipliers, then their sums
  logic fetch_valid;
  bank_cmd_t fetch_command;
  logic [13:0] xx_part [3];
  logic [14:0] xy_part [3];
  logic [15:0] yy_part [3];
  logic product_valid;
  bank_cmd_t product_command;
  logic [20:0] xx_product;
  logic [22:0] xy_product;
  logic [23:0] yy_product;

  // queue push and pop
  always_comb begin
    queue_base = queue_count - {3'd0, pop};
    for (int k = 0; k < DEPTH; k++) begin
      if (pop && k < DEPTH - 1) begin
        queue_next[k] = queue[k + 1];
      end else begin
        queue_next[k] = queue[k];
      end
    end
    pushes = 2'd0;
    if (side_valid) begin
      queue_next[queue_base] = side_command;
      pushes = 2'd1;
    end
    if (command_valid[0]) begin
      queue_next[queue_base + {2'd0, pushes}] = command[0];
      pushes = pushes + 2'd1;
    end
    if (command_valid[1]) begin
      queue_next[queue_base + {2'd0, pushes}] = command[1];
      pushes = pushes + 2'd1;
    end
  end

  // room is registered from the count after this cycle's pushes and pop
  always_ff @(posedge clk) begin
    queue <= queue_next;
    if (rst) begin
      queue_count <= '0;
      command_space <= 1'b1;
    end else begin
      queue_count <= queue_base + {2'd0, pushes};
      command_space <= queue_base + {2'd0, pushes} <= 4'(DEPTH - 2 - RESERVE);
    end
  end

  // stage flow
  logic product_move;
  logic fetch_move;
  logic take_delta;

  assign product_move = take_delta;
  assign fetch_move = fetch_valid && (!product_valid || product_move);
  assign pop = queue_count != '0 && (!fetch_valid || fetch_move);

  // partial products of x*x, x*y and y*y by four-bit slices; a pair adds column x+1
  logic [COL_BITS:0] head_mx;
  logic [11:0] head_x;

  always_comb begin
    head_mx = queue[0].pair ? {queue[0].x, 1'b1} : {1'b0, queue[0].x};
    head_x = {2'd0, queue[0].x};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else if (pop) begin
      fetch_valid <= 1'b1;
    end else if (fetch_move) begin
      fetch_valid <= 1'b0;
    end
    if (pop) begin
      fetch_command <= queue[0];
      for (int k = 0; k < 3; k++) begin
        xx_part[k] <= queue[0].x * head_x[4*k +: 4];
        xy_part[k] <= head_mx * queue[0].y[4*k +: 4];
        yy_part[k] <= queue[0].y * queue[0].y[4*k +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else if (fetch_move) begin
      product_valid <= 1'b1;
    end else if (product_move) begin
      product_valid <= 1'b0;
    end
    if (fetch_move) begin
      product_command <= fetch_command;
      xx_product <= 21'(xx_part[0]) + 21'({xx_part[1], 4'd0}) + 21'({xx_part[2][11:0], 8'd0})
                    + (fetch_command.pair ? 21'(fetch_command.x) : 21'd0);
      xy_product <= 23'(xy_part[0]) + 23'({xy_part[1], 4'd0}) + {xy_part[2], 8'd0};
      yy_product <= 24'(yy_part[0]) + 24'({yy_part[1], 4'd0}) + {yy_part[2], 8'd0};
    end
  end

  // delta of the command in the product stage; a pair holds columns x and x+1 of one row
  bank_op_t delta_op;
  pixel_delta_t delta;

  always_comb begin
    delta_op.kind = product_command.kind;
    delta_op.entry = product_command.entry;
    delta_op.open = product_command.kind == CMD_PIXEL && product_command.open;
    delta_op.dest = command_dest(product_command);
    delta_op.slot = command_slot(product_command);
    delta.xmin = product_command.x;
    delta.xmax = product_command.x + {9'd0, product_command.pair};
    delta.ymin = product_command.y;
    delta.ymax = product_command.y;
    delta.count = product_command.pair ? 5'd2 : 5'd1;
    delta.bin = product_command.bin;
    delta.touch = product_command.touch;
    if (product_command.pair) begin
      delta.sx = 14'({product_command.x, 1'b1});
      delta.sy = 16'({product_command.y, 1'b0});
      delta.sxx = 24'({xx_product, 1'b1});
      delta.syy = 28'({yy_product, 1'b0});
    end else begin
      delta.sx = 14'(product_command.x);
      delta.sy = 16'(product_command.y);
      delta.sxx = 24'(xx_product);
      delta.syy = 28'(yy_product);
    end
    delta.sxy = 26'(xy_product);
  end

  // combiner: one pending operation; pixels of its entry are added into it before the bank is read, and a
  // merge of an entry opened there renames it
  logic pending_valid;
  bank_op_t pending;
  pixel_delta_t pending_delta;
  logic pending_out;

  // read-modify-write: read, register the read data, add, write
  logic flight1_valid;
  bank_op_t flight1;
  pixel_delta_t flight1_delta;
  logic flight2_valid;
  bank_op_t flight2;
  seg_entry_t flight2_operand;
  logic write_valid;
  logic [5:0] write_word;
  logic write_add;
  logic [SLOT_BITS-1:0] write_slot;
  seg_entry_t read_word;
  seg_entry_t write_data;
  logic read_out_valid;
  logic read_out_close;

  logic flight1_write;
  logic flight1_read_out;
  logic flight2_write;
  logic flight2_read_out;
  logic combine;
  logic rename;
  logic rename_here;
  logic rename_out;
  logic pending_reads;
  logic read_free;
  logic issue;
  logic issue_read;
  logic same_entry;
  logic [ENTRY_BITS-1:0] pending_entry_next;
  logic [ENTRY_BITS-1:0] product_entry_next;
  logic write_now;
  seg_entry_t result;

  assign flight1_write = flight1_valid && (flight1.kind == CMD_PIXEL || flight1.kind == CMD_ADD);
  assign flight1_read_out = flight1_valid && (flight1.kind == CMD_MERGE || flight1.kind == CMD_CLOSE);
  assign flight2_write = flight2_valid && (flight2.kind == CMD_PIXEL || flight2.kind == CMD_ADD);
  assign flight2_read_out = flight2_valid && (flight2.kind == CMD_MERGE || flight2.kind == CMD_CLOSE);
  assign write_now = write_valid;

  assign combine = product_valid && pending_valid && !pending_out && !issue_read && pending.kind == CMD_PIXEL
                   && delta_op.kind == CMD_PIXEL && same_entry && pending_delta.count <= 5'(DELTA_PIXELS - 2);
  assign rename = product_valid && delta_op.kind == CMD_MERGE && pending_valid && !pending_out
                  && pending.kind == CMD_PIXEL && pending.open && same_entry;
  assign rename_here = rename && delta_op.dest[1:0] == BANK;
  // the renamed sums leave from the combiner, which holds them until they are taken
  assign rename_out = rename && delta_op.dest[1:0] != BANK && !read_out_valid && !flight1_read_out
                      && !flight2_read_out;

  // The read data register is also the read-out register: no read is issued while it holds an entry for
  // the sweep or a transfer, nor in the cycle after such a read. A read waits for the writes of its entry
  // still in flight, and for the port in a write cycle.
  assign pending_reads = !(pending.kind == CMD_PIXEL && pending.open);
  assign read_free = !write_now && !read_out_valid && !flight1_read_out
                     && !(flight1_write && flight1.entry == pending.entry)
                     && !(flight2_write && flight2.entry == pending.entry);
  // a read is decided from registers alone, so that the bank's enable comes early; a first pixel waits for
  // more pixels or a rename
  assign issue_read = pending_valid && !pending_out && pending_reads && read_free;
  assign issue = issue_read || (pending_valid && !pending_out && !pending_reads && !combine && !rename);
  assign take_delta = product_valid && (combine || rename_here || rename_out || !pending_valid || issue);

  // the product stage and the combiner compare their entries a cycle ahead, so that the queue's pop does
  // not wait on a compare
  always_comb begin
    product_entry_next = fetch_move ? fetch_command.entry : product_command.entry;
    pending_entry_next = pending.entry;
    if (!pending_out && !combine) begin
      if (rename_here) begin
        pending_entry_next = delta_op.dest;
      end else if (!rename_out && (!pending_valid || issue)) begin
        pending_entry_next = delta_op.entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    same_entry <= product_entry_next == pending_entry_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      pending_out <= 1'b0;
    end else if (pending_out) begin
      if (transfer_taken) begin
        pending_valid <= 1'b0;
        pending_out <= 1'b0;
      end
    end else if (rename_out) begin
      pending_out <= 1'b1;
    end else if (!combine && !rename_here && (!pending_valid || issue)) begin
      pending_valid <= product_valid;
    end
    if (combine) begin
      pending_delta <= add_delta(pending_delta, delta);
    end else if (rename_here) begin
      pending.entry <= delta_op.dest;
      pending.open <= 1'b0;
    end else if (rename_out) begin
      pending.dest <= delta_op.dest;
      pending.slot <= delta_op.slot;
    end else if (!pending_out && (!pending_valid || issue)) begin
      pending <= delta_op;
      pending_delta <= delta;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight1_valid <= 1'b0;
      flight2_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      flight1_valid <= issue;
      flight2_valid <= flight1_valid;
      write_valid <= flight2_write;
    end
    flight1 <= pending;
    flight1_delta <= pending_delta;
    flight2 <= flight1;
    flight2_operand <= (flight1.kind == CMD_ADD) ? slot_sums[flight1.slot] : widen(flight1_delta);
    write_word <= flight2.entry[7:2];
    write_add <= flight2.kind == CMD_ADD;
    write_slot <= flight2.slot;
    write_data <= result;
    if (!read_out_valid) begin
      read_word <= ram_read_data[$bits(seg_entry_t)-1:0];
    end
  end

  // the add: a first pixel stands alone; merged sums were taken from their slot a cycle ahead, where they are
  // held until the write
  always_comb begin
    result = flight2.open ? flight2_operand : add_entry(read_word, flight2_operand);
  end

  assign ram_enable = write_now || issue_read;
  assign ram_write = write_now;
  assign ram_address = write_now ? write_word : pending.entry[7:2];
  assign ram_write_data = 256'(write_data);

  always_comb begin
    merge_done = '0;
    if (rename_here) begin
      merge_done[delta_op.slot] = 1'b1;
    end
    if (write_now && write_add) begin
      merge_done[write_slot] = 1'b1;
    end
  end

  // results of reads, and renamed sums leaving the combiner
  always_ff @(posedge clk) begin
    if (rst) begin
      read_out_valid <= 1'b0;
    end else if (flight1_read_out || rename_out) begin
      read_out_valid <= 1'b1;
    end else if (close_taken || transfer_taken) begin
      read_out_valid <= 1'b0;
    end
    if (flight1_read_out) begin
      read_out_close <= flight1.kind == CMD_CLOSE;
      transfer_dest <= flight1.dest;
      transfer_slot <= flight1.slot;
    end else if (rename_out) begin
      read_out_close <= 1'b0;
      transfer_dest <= delta_op.dest;
      transfer_slot <= delta_op.slot;
    end
  end

  assign read_entry = pending_out ? widen(pending_delta) : read_word;
  assign close_valid = read_out_valid && read_out_close;
  assign transfer_valid = read_out_valid && !read_out_close;

  assign busy = queue_count != '0 || fetch_valid || product_valid || pending_valid || flight1_valid || flight2_valid
                || write_valid || read_out_valid;

  // The checks start on the sixth cycle out of reset, past the random start, since the stripe's reset acts from
  // edge 6 of the first reset (Interface specification, Resets), and no command comes sooner.

  // queue never overflows: the tracker keeps RESERVE slots free for side commands
  queue_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                ##5 (5'(queue_count) + 5'(pushes) - 5'(pop) <= 5'(DEPTH)));

  // an entry is opened only after everything queued for it before has been read out
  open_after_reads: assert property (@(posedge clk) disable iff (rst !== 1'b0) ##5 (combine -> ~delta_op.open));

endmodule
