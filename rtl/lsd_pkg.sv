package lsd_pkg;

  // sizing
  localparam int PIXELS_PER_CLOCK = 2;
  localparam int STRIPES = 6;
  localparam int APRON = 4;
  localparam int MAX_COLUMNS = 1024;
  localparam int ENTRIES = 256;

  // partition and top scan chains
  localparam int STRIPE_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CORE_CHAINS = 15;
  localparam int TOP_SCAN_NOC_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = STRIPES * STRIPE_SCAN_CHAINS + TOP_SCAN_CORE_CHAINS + TOP_SCAN_NOC_CHAINS;

  // field widths
  localparam int COL_BITS = 10;
  localparam int ROW_BITS = 12;
  localparam int XF_BITS = 12;
  localparam int MAG_BITS = 11;
  localparam int BIN_BITS = 4;
  localparam int ENTRY_BITS = 8;
  localparam int COUNT_BITS = 14;
  localparam int COUNT_MAX = 16383;
  localparam int TAG_BITS = 8;

  // fit sums in stripe coordinates
  localparam int SX_BITS = 24;
  localparam int SY_BITS = 26;
  localparam int SXX_BITS = 34;
  localparam int SXY_BITS = 36;
  localparam int SYY_BITS = 38;

  // fit sums in frame coordinates
  localparam int FSX_BITS = 26;
  localparam int FSY_BITS = 26;
  localparam int FSXX_BITS = 38;
  localparam int FSXY_BITS = 38;
  localparam int FSYY_BITS = 38;

  // configuration addresses
  localparam logic [7:0] CFG_THRESH = 8'h01;
  localparam logic [7:0] CFG_FLOOR = 8'h02;
  localparam logic [7:0] CFG_CLOSE = 8'h03;
  localparam logic [7:0] CFG_LENGTH = 8'h04;
  localparam logic [7:0] CFG_GEOMETRY = 8'h05;
  localparam logic [7:0] CFG_FRAME = 8'h06;
  localparam logic [7:0] CFG_IRQ = 8'h07;

  // configuration reset values
  localparam logic [10:0] RESET_LOW = 11'd40;
  localparam logic [10:0] RESET_HIGH = 11'd100;
  localparam logic [10:0] RESET_FLOOR = 11'd16;
  localparam logic [2:0] RESET_TOLERANCE = 3'd1;
  localparam logic [7:0] RESET_TAU = 8'd26;
  localparam logic [13:0] RESET_NMIN = 14'd8;
  localparam logic [9:0] RESET_LMIN = 10'd10;
  localparam logic [12:0] RESET_HEIGHT = 13'd2160;
  localparam logic [9:0] RESET_OWNED = 10'd640;
  localparam logic [12:0] RESET_WIDTH = 13'd3840;
  localparam logic [7:0] RESET_TAG = 8'd0;

  // partition record kinds, frag_data[127:125]
  localparam logic [2:0] REC_ROW = 3'd1;
  localparam logic [2:0] REC_MERGE = 3'd2;
  localparam logic [2:0] REC_SEG = 3'd3;
  localparam logic [2:0] REC_FRAG = 3'd4;
  localparam logic [2:0] REC_END = 3'd5;

  // frame configuration, copied from the shadow registers at each start of frame
  typedef struct packed {
    logic [10:0] low;
    logic [10:0] high;
    logic [10:0] floor;
    logic [2:0] tolerance;
    logic [7:0] tau;
    logic [13:0] nmin;
    logic [9:0] lmin;
    logic [12:0] height;
    logic [9:0] owned;
    logic [12:0] width;
    logic [7:0] tag;
  } frame_cfg_t;

  // tracker to record transmitter
  typedef struct packed {
    logic [2:0] kind;
    logic [ROW_BITS-1:0] row;
    logic first_tracked;
    logic [BIN_BITS-1:0] first_bin;
    logic [ENTRY_BITS-1:0] first_entry;
    logic last_tracked;
    logic [BIN_BITS-1:0] last_bin;
    logic [ENTRY_BITS-1:0] last_entry;
    logic [ENTRY_BITS-1:0] entry;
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
    logic frame_end;
    logic short_frame;
    logic overflow;
  } track_req_t;

endpackage
