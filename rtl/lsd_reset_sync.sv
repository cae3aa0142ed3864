module lsd_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out,
  output logic rst_early
);

  logic [1:0] rst_sync_n;
  logic rst_dist;

  // the stages carry no reset of their own, so assertion is synchronous too
  always_ff @(posedge clk) begin
    rst_sync_n[0] <= rst_in_n;
    rst_sync_n[1] <= rst_sync_n[0];
    rst_dist <= ~rst_sync_n[1];
  end

  assign rst_out = rst_dist;

  // one edge ahead of rst_out, for the port registers that must be quiet from edge 3
  assign rst_early = ~rst_sync_n[1];

endmodule
