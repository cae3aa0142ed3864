package track_pkg;

  import lsd_pkg::*;

  // survivor order of an entry, {opened in the current row, number}: of two merging entries the smaller key
  // survives
  localparam int KEY_BITS = 1 + ENTRY_BITS;

  // merges whose sums are still on their way to the survivor
  localparam int MERGE_SLOTS = 4;
  localparam int SLOT_BITS = 2;

  // segment table entry, the low bits of a 256-bit bank word
  typedef struct packed {
    logic [COL_BITS-1:0] xmin;
    logic [COL_BITS-1:0] xmax;
    logic [ROW_BITS-1:0] ymin;
    logic [ROW_BITS-1:0] ymax;
    logic [COUNT_BITS-1:0] count;
    logic [BIN_BITS-1:0] bin;
    logic [1:0] touch;
    logic [SX_BITS-1:0] sx;
    logic [SY_BITS-1:0] sy;
    logic [SXX_BITS-1:0] sxx;
    logic [SXY_BITS-1:0] sxy;
    logic [SYY_BITS-1:0] syy;
  } seg_entry_t;

  // pixels of one entry gathered in a bank's combiner before its read-modify-write, at most DELTA_PIXELS
  localparam int DELTA_PIXELS = 16;

  typedef struct packed {
    logic [COL_BITS-1:0] xmin;
    logic [COL_BITS-1:0] xmax;
    logic [ROW_BITS-1:0] ymin;
    logic [ROW_BITS-1:0] ymax;
    logic [4:0] count;
    logic [BIN_BITS-1:0] bin;
    logic [1:0] touch;
    logic [13:0] sx;
    logic [15:0] sy;
    logic [23:0] sxx;
    logic [25:0] sxy;
    logic [27:0] syy;
  } pixel_delta_t;

  // bank command kinds
  localparam logic [1:0] CMD_PIXEL = 2'd0;
  localparam logic [1:0] CMD_MERGE = 2'd1;
  localparam logic [1:0] CMD_CLOSE = 2'd2;
  localparam logic [1:0] CMD_ADD = 2'd3;

  // command to a bank update unit; a merge carries its survivor and merge slot in x, an arrival its slot
  typedef struct packed {
    logic [1:0] kind;
    logic [ENTRY_BITS-1:0] entry;
    logic open;
    logic pair;
    logic [COL_BITS-1:0] x;
    logic [ROW_BITS-1:0] y;
    logic [BIN_BITS-1:0] bin;
    logic [1:0] touch;
  } bank_cmd_t;

  function automatic logic [ENTRY_BITS-1:0] command_dest(input bank_cmd_t command);
    return command.x[COL_BITS-1:SLOT_BITS];
  endfunction

  function automatic logic [SLOT_BITS-1:0] command_slot(input bank_cmd_t command);
    return command.x[SLOT_BITS-1:0];
  endfunction

  // label of one column in u_rb_seg
  typedef struct packed {
    logic tracked;
    logic [BIN_BITS-1:0] bin;
    logic [ENTRY_BITS-1:0] entry;
  } seg_label_t;

  // tracker events toward the request stream, in order
  typedef struct packed {
    logic row_event;
    logic [ROW_BITS-1:0] row;
    logic [ENTRY_BITS-1:0] absorbed;
    logic [ENTRY_BITS-1:0] survivor;
    seg_label_t first;
    seg_label_t last;
  } track_event_t;

  // one beat of the edge stream as it moves down the tracker
  typedef struct packed {
    logic marker;
    logic short_frame;
    logic [ROW_BITS-1:0] row;
    logic [COL_BITS-1:0] col;
    logic row_last;
    logic [1:0] edges;
    logic [2*BIN_BITS-1:0] pixel_bins;
  } beat_t;

  // an upper neighbour: label resolved to an open entry, which was opened in an earlier row
  typedef struct packed {
    logic tracked;
    logic [BIN_BITS-1:0] bin;
    logic [ENTRY_BITS-1:0] entry;
  } upper_t;

  // outcome for one pixel
  typedef struct packed {
    logic tracked;
    logic opened;
    logic [ENTRY_BITS-1:0] entry;
    logic fresh;
    logic merged;
    logic [ENTRY_BITS-1:0] absorbed;
  } pixel_result_t;

  // merges made by one pair of pixels, survivors already carried through the second merge
  typedef struct packed {
    logic valid0;
    logic [ENTRY_BITS-1:0] absorbed0;
    logic [ENTRY_BITS-1:0] target0;
    logic fresh0;
    logic valid1;
    logic [ENTRY_BITS-1:0] absorbed1;
    logic [ENTRY_BITS-1:0] target1;
    logic fresh1;
  } merge_cast_t;

  function automatic logic [ENTRY_BITS-1:0] follow_entry(input logic [ENTRY_BITS-1:0] entry, input merge_cast_t cast);
    if (cast.valid0 && entry == cast.absorbed0) begin
      return cast.target0;
    end
    if (cast.valid1 && entry == cast.absorbed1) begin
      return cast.target1;
    end
    return entry;
  endfunction

  function automatic logic aligned(input logic [BIN_BITS-1:0] a, input logic [BIN_BITS-1:0] b, input logic [2:0] tolerance);
    logic [BIN_BITS-1:0] up;
    logic [BIN_BITS-1:0] down;
    logic [BIN_BITS-1:0] near;
    up = a - b;
    down = b - a;
    near = (up < down) ? up : down;
    return near <= {1'b0, tolerance};
  endfunction

endpackage
