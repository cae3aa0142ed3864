module lsd_top
  import lsd_pkg::*;
(
  // south: clocks, resets, scan
  input  logic clk_core,
  input  logic clk_noc,
  input  logic rst_core_n,
  input  logic rst_noc_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,

  // west: pixels from the frame fetcher
  input  logic [159:0] pix_tdata,
  input  logic [1:0] pix_tuser,
  input  logic pix_tlast,
  input  logic pix_tvalid,
  output logic pix_tready,

  // east: segment records to the NoC router
  output logic [127:0] seg_tdata,
  output logic seg_tlast,
  output logic seg_tvalid,
  input  logic seg_tready,

  // north: vision controller
  output logic [1:0] vc_irq,
  output logic [31:0] vc_status
);

  // body: see the unit modules

endmodule
