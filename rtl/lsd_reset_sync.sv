module lsd_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out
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

endmodule
