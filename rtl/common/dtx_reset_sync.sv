// -----------------------------------------------------------------------------
// dtx_reset_sync.sv    Reset synchronizer, synchronous assert and release
// -----------------------------------------------------------------------------

module dtx_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Both stages load at the first edge that sees the raw input low, so the
  // reset asserts after one edge. Release takes two edges through the chain.
  always_ff @(posedge clk) begin
    if (!rst_n_raw) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  assign rst = stage2;

endmodule
