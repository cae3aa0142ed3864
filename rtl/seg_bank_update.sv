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

  // merges completed here: absorbed sums renamed in place, or arrived sums taken in
  output logic [MERGE_SLOTS-1:0] merge_done,

  output logic busy
);

  // side commands never wait for room: one close read and one arrival per merge slot
  localparam int DEPTH = 12;
  localparam int RESERVE = 1 + MERGE_SLOTS;

  typedef struct packed {
    logic valid;
    logic [1:0] kind;
    logic [ENTRY_BITS-1:0] entry;
    logic open;
    logic [ENTRY_BITS-1:0] dest;
    logic [SLOT_BITS-1:0] slot;
    seg_entry_t sums;
  } bank_op_t;

  // The combiner adds each sum in two halves and keeps the carry between them in a register, so that no
  // add is longer than half a sum; the carries are folded into the upper halves as the operation leaves.
  localparam int SX_LOW = SX_BITS / 2;
  localparam int SY_LOW = SY_BITS / 2;
  localparam int SXX_LOW = SXX_BITS / 2;
  localparam int SXY_LOW = SXY_BITS / 2;
  localparam int SYY_LOW = SYY_BITS / 2;

  typedef struct packed {
    logic sx;
    logic sy;
    logic sxx;
    logic sxy;
    logic syy;
  } carry_t;

  function automatic seg_entry_t combine_split(input seg_entry_t a, input carry_t a_carry, input seg_entry_t b,
                                               output carry_t r_carry);
    seg_entry_t r;
    logic [SX_LOW:0] sx_low;
    logic [SY_LOW:0] sy_low;
    logic [SXX_LOW:0] sxx_low;
    logic [SXY_LOW:0] sxy_low;
    logic [SYY_LOW:0] syy_low;
    r = combine_sums(a, b);
    sx_low = {1'b0, a.sx[SX_LOW-1:0]} + {1'b0, b.sx[SX_LOW-1:0]};
    sy_low = {1'b0, a.sy[SY_LOW-1:0]} + {1'b0, b.sy[SY_LOW-1:0]};
    sxx_low = {1'b0, a.sxx[SXX_LOW-1:0]} + {1'b0, b.sxx[SXX_LOW-1:0]};
    sxy_low = {1'b0, a.sxy[SXY_LOW-1:0]} + {1'b0, b.sxy[SXY_LOW-1:0]};
    syy_low = {1'b0, a.syy[SYY_LOW-1:0]} + {1'b0, b.syy[SYY_LOW-1:0]};
    r.sx = {a.sx[SX_BITS-1:SX_LOW] + b.sx[SX_BITS-1:SX_LOW] + (SX_BITS-SX_LOW)'(a_carry.sx), sx_low[SX_LOW-1:0]};
    r.sy = {a.sy[SY_BITS-1:SY_LOW] + b.sy[SY_BITS-1:SY_LOW] + (SY_BITS-SY_LOW)'(a_carry.sy), sy_low[SY_LOW-1:0]};
    r.sxx = {a.sxx[SXX_BITS-1:SXX_LOW] + b.sxx[SXX_BITS-1:SXX_LOW] + (SXX_BITS-SXX_LOW)'(a_carry.sxx),
             sxx_low[SXX_LOW-1:0]};
    r.sxy = {a.sxy[SXY_BITS-1:SXY_LOW] + b.sxy[SXY_BITS-1:SXY_LOW] + (SXY_BITS-SXY_LOW)'(a_carry.sxy),
             sxy_low[SXY_LOW-1:0]};
    r.syy = {a.syy[SYY_BITS-1:SYY_LOW] + b.syy[SYY_BITS-1:SYY_LOW] + (SYY_BITS-SYY_LOW)'(a_carry.syy),
             syy_low[SYY_LOW-1:0]};
    r_carry.sx = sx_low[SX_LOW];
    r_carry.sy = sy_low[SY_LOW];
    r_carry.sxx = sxx_low[SXX_LOW];
    r_carry.sxy = sxy_low[SXY_LOW];
    r_carry.syy = syy_low[SYY_LOW];
    return r;
  endfunction

  function automatic seg_entry_t fold_carry(input seg_entry_t a, input carry_t a_carry);
    seg_entry_t r;
    r = a;
    r.sx[SX_BITS-1:SX_LOW] = a.sx[SX_BITS-1:SX_LOW] + (SX_BITS-SX_LOW)'(a_carry.sx);
    r.sy[SY_BITS-1:SY_LOW] = a.sy[SY_BITS-1:SY_LOW] + (SY_BITS-SY_LOW)'(a_carry.sy);
    r.sxx[SXX_BITS-1:SXX_LOW] = a.sxx[SXX_BITS-1:SXX_LOW] + (SXX_BITS-SXX_LOW)'(a_carry.sxx);
    r.sxy[SXY_BITS-1:SXY_LOW] = a.sxy[SXY_BITS-1:SXY_LOW] + (SXY_BITS-SXY_LOW)'(a_carry.sxy);
    r.syy[SYY_BITS-1:SYY_LOW] = a.syy[SYY_BITS-1:SYY_LOW] + (SYY_BITS-SYY_LOW)'(a_carry.syy);
    return r;
  endfunction

  // the add of the read-modify-write: upper halves are added both ways while the lower halves carry
  function automatic seg_entry_t combine_select(input seg_entry_t a, input seg_entry_t b);
    seg_entry_t r;
    logic [SX_LOW:0] sx_low;
    logic [SY_LOW:0] sy_low;
    logic [SXX_LOW:0] sxx_low;
    logic [SXY_LOW:0] sxy_low;
    logic [SYY_LOW:0] syy_low;
    logic [SX_BITS-SX_LOW-1:0] sx_high [2];
    logic [SY_BITS-SY_LOW-1:0] sy_high [2];
    logic [SXX_BITS-SXX_LOW-1:0] sxx_high [2];
    logic [SXY_BITS-SXY_LOW-1:0] sxy_high [2];
    logic [SYY_BITS-SYY_LOW-1:0] syy_high [2];
    r = combine_sums(a, b);
    sx_low = {1'b0, a.sx[SX_LOW-1:0]} + {1'b0, b.sx[SX_LOW-1:0]};
    sy_low = {1'b0, a.sy[SY_LOW-1:0]} + {1'b0, b.sy[SY_LOW-1:0]};
    sxx_low = {1'b0, a.sxx[SXX_LOW-1:0]} + {1'b0, b.sxx[SXX_LOW-1:0]};
    sxy_low = {1'b0, a.sxy[SXY_LOW-1:0]} + {1'b0, b.sxy[SXY_LOW-1:0]};
    syy_low = {1'b0, a.syy[SYY_LOW-1:0]} + {1'b0, b.syy[SYY_LOW-1:0]};
    for (int c = 0; c < 2; c++) begin
      sx_high[c] = a.sx[SX_BITS-1:SX_LOW] + b.sx[SX_BITS-1:SX_LOW] + (SX_BITS-SX_LOW)'(c);
      sy_high[c] = a.sy[SY_BITS-1:SY_LOW] + b.sy[SY_BITS-1:SY_LOW] + (SY_BITS-SY_LOW)'(c);
      sxx_high[c] = a.sxx[SXX_BITS-1:SXX_LOW] + b.sxx[SXX_BITS-1:SXX_LOW] + (SXX_BITS-SXX_LOW)'(c);
      sxy_high[c] = a.sxy[SXY_BITS-1:SXY_LOW] + b.sxy[SXY_BITS-1:SXY_LOW] + (SXY_BITS-SXY_LOW)'(c);
      syy_high[c] = a.syy[SYY_BITS-1:SYY_LOW] + b.syy[SYY_BITS-1:SYY_LOW] + (SYY_BITS-SYY_LOW)'(c);
    end
    r.sx = {sx_high[sx_low[SX_LOW]], sx_low[SX_LOW-1:0]};
    r.sy = {sy_high[sy_low[SY_LOW]], sy_low[SY_LOW-1:0]};
    r.sxx = {sxx_high[sxx_low[SXX_LOW]], sxx_low[SXX_LOW-1:0]};
    r.sxy = {sxy_high[sxy_low[SXY_LOW]], sxy_low[SXY_LOW-1:0]};
    r.syy = {syy_high[syy_low[SYY_LOW]], syy_low[SYY_LOW-1:0]};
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

  bank_op_t delta;
  bank_op_t pending;
  carry_t pending_carry;
  seg_entry_t pending_folded;
  seg_entry_t combined;
  carry_t combined_carry;
  bank_op_t issue_op;

  // read-modify-write stages
  bank_op_t rmw1;
  bank_op_t rmw2;
  logic rmw3_valid;
  logic rmw3_forward;
  logic rmw3_write;
  logic [ENTRY_BITS-1:0] rmw3_entry;
  logic [255:0] read_word;
  seg_entry_t base;
  seg_entry_t result;
  seg_entry_t result3;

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

  // pixel sums: a pair holds columns x and x+1 of one row
  seg_entry_t pixel_sums;
  logic [20:0] xx_sum;
  logic [22:0] xy_sum;
  logic [23:0] yy_sum;

  always_comb begin
    xx_sum = xx_product;
    xy_sum = xy_product;
    yy_sum = yy_product;
    pixel_sums = '0;
    pixel_sums.xmin = product_command.x;
    pixel_sums.xmax = product_command.x + {9'd0, product_command.pair};
    pixel_sums.ymin = product_command.y;
    pixel_sums.ymax = product_command.y;
    pixel_sums.count = product_command.pair ? 14'd2 : 14'd1;
    pixel_sums.bin = product_command.bin;
    pixel_sums.touch = product_command.touch;
    if (product_command.pair) begin
      pixel_sums.sx = SX_BITS'({product_command.x, 1'b1});
      pixel_sums.sy = SY_BITS'({product_command.y, 1'b0});
      pixel_sums.sxx = SXX_BITS'({xx_sum, 1'b1});
      pixel_sums.syy = SYY_BITS'({yy_sum, 1'b0});
    end else begin
      pixel_sums.sx = SX_BITS'(product_command.x);
      pixel_sums.sy = SY_BITS'(product_command.y);
      pixel_sums.sxx = SXX_BITS'(xx_sum);
      pixel_sums.syy = SYY_BITS'(yy_sum);
    end
    pixel_sums.sxy = SXY_BITS'(xy_sum);
  end

  // the product stage is the combiner's input; merged sums are taken from their slot as they are used
  always_comb begin
    delta.valid = product_valid;
    delta.kind = product_command.kind;
    delta.entry = product_command.entry;
    delta.open = product_command.kind == CMD_PIXEL && product_command.open;
    delta.dest = product_command.dest;
    delta.slot = product_command.slot;
    delta.sums = (product_command.kind == CMD_ADD) ? slot_sums[product_command.slot] : pixel_sums;
  end

  // combiner: one pending operation; updates of its entry are added into it before the bank is read
  logic pending_sums;
  logic delta_sums;
  logic combine;
  logic rename;
  logic rename_here;
  logic rename_out;
  logic transfer_room;
  logic close_room;
  logic read_free;
  logic pending_reads;
  logic issue;

  assign pending_sums = pending.kind == CMD_PIXEL || pending.kind == CMD_ADD;
  assign delta_sums = delta.kind == CMD_PIXEL || delta.kind == CMD_ADD;
  assign combine = delta.valid && pending.valid && pending_sums && delta_sums && pending.entry == delta.entry;
  assign rename = delta.valid && delta.kind == CMD_MERGE && pending.valid && pending_sums && pending.open
                  && pending.entry == delta.entry;
  // one read in flight or waiting at the output
  logic read_out_valid;

  assign transfer_room = !read_out_valid && !(rmw1.valid && rmw1.kind inside {CMD_MERGE, CMD_CLOSE})
                         && !(rmw2.valid && rmw2.kind inside {CMD_MERGE, CMD_CLOSE});
  assign close_room = transfer_room;
  assign rename_here = rename && delta.dest[1:0] == BANK;
  assign rename_out = rename && delta.dest[1:0] != BANK && transfer_room;

  // a single-port bank: no read in the cycle of a write
  assign pending_reads = !(pending_sums && pending.open);
  // and no read of an entry whose sum is two stages ahead: only the write stage forwards
  assign read_free = !(rmw3_valid && rmw3_write) && !(rmw2.valid && rmw2.entry == pending.entry);
  assign issue = pending.valid && !combine && !rename && (!pending_reads || read_free)
                 && (pending.kind != CMD_MERGE || transfer_room) && (pending.kind != CMD_CLOSE || close_room);
  assign take_delta = delta.valid && (combine || rename_here || rename_out || !pending.valid || issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending.valid <= 1'b0;
    end else if (rename_out) begin
      pending.valid <= 1'b0;
    end else if (!combine && !rename_here && (!pending.valid || issue)) begin
      pending.valid <= delta.valid;
    end
    if (combine) begin
      pending.sums <= combined;
      pending_carry <= combined_carry;
    end else if (rename_here) begin
      pending.entry <= delta.dest;
      pending.open <= 1'b0;
    end else if (!rename_out && (!pending.valid || issue)) begin
      pending.kind <= delta.kind;
      pending.entry <= delta.entry;
      pending.open <= delta.open;
      pending.dest <= delta.dest;
      pending.slot <= delta.slot;
      pending.sums <= delta.sums;
      pending_carry <= '0;
    end
  end

  always_comb begin
    combined = combine_split(pending.sums, pending_carry, delta.sums, combined_carry);
    pending_folded = fold_carry(pending.sums, pending_carry);
  end

  always_comb begin
    merge_done = '0;
    if (rename_here) begin
      merge_done[delta.slot] = 1'b1;
    end
    if (take_delta && delta.kind == CMD_ADD) begin
      merge_done[product_command.slot] = 1'b1;
    end
  end

  // read-modify-write pipeline: read, register the read data, add, write
  always_comb begin
    issue_op = pending;
    issue_op.valid = issue;
    issue_op.sums = pending_folded;
  end

  always_ff @(posedge clk) begin
    rmw1 <= issue_op;
    rmw2 <= rmw1;
    rmw3_valid <= rmw2.valid;
    rmw3_forward <= rmw2.valid && rmw1.entry == rmw2.entry;
    rmw3_write <= rmw2.valid && !(rmw2.kind inside {CMD_MERGE, CMD_CLOSE});
    rmw3_entry <= rmw2.entry;
    read_word <= ram_read_data;
    result3 <= result;
    if (rst) begin
      rmw1.valid <= 1'b0;
      rmw2.valid <= 1'b0;
      rmw3_valid <= 1'b0;
      rmw3_forward <= 1'b0;
    end
  end

  // the two newer operations still hold the sums that the bank does not have yet
  always_comb begin
    if (rmw3_forward) begin
      base = result3;
    end else begin
      base = read_word;
    end
    if (rmw2.kind == CMD_MERGE || rmw2.kind == CMD_CLOSE) begin
      result = base;
    end else if (rmw2.open) begin
      result = rmw2.sums;
    end else begin
      result = combine_select(base, rmw2.sums);
    end
  end

  logic write_now;

  assign write_now = rmw3_valid && rmw3_write;
  assign ram_enable = write_now || (issue && pending_reads);
  assign ram_write = write_now;
  assign ram_address = write_now ? rmw3_entry[7:2] : pending.entry[7:2];
  assign ram_write_data = result3;

  // results of reads
  logic read_out_close;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_out_valid <= 1'b0;
    end else if ((rmw2.valid && rmw2.kind inside {CMD_MERGE, CMD_CLOSE}) || rename_out) begin
      read_out_valid <= 1'b1;
    end else if (close_taken || transfer_taken) begin
      read_out_valid <= 1'b0;
    end
    if (rmw2.valid && rmw2.kind inside {CMD_MERGE, CMD_CLOSE}) begin
      read_out_close <= rmw2.kind == CMD_CLOSE;
      transfer_dest <= rmw2.dest;
      transfer_slot <= rmw2.slot;
      read_entry <= result;
    end else if (rename_out) begin
      read_out_close <= 1'b0;
      transfer_dest <= delta.dest;
      transfer_slot <= delta.slot;
      read_entry <= pending_folded;
    end
  end

  assign close_valid = read_out_valid && read_out_close;
  assign transfer_valid = read_out_valid && !read_out_close;

  assign busy = queue_count != '0 || fetch_valid || product_valid || pending.valid || rmw1.valid || rmw2.valid
                || rmw3_valid || read_out_valid;

  // queue never overflows: the tracker keeps RESERVE slots free for side commands
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (5'(queue_count) + 5'(pushes) - 5'(pop) <= 5'(DEPTH));
    end
  end

  // the bank sees no read in a write cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_now && issue && pending_reads));
    end
  end

  // an entry is opened only after everything queued for it before has been read out
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(combine && delta.open));
    end
  end

endmodule
