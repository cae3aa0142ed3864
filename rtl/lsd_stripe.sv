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

  // body: see the unit modules

endmodule
