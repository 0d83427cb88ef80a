// -----------------------------------------------------------------------------
// dtx_clock_gate.sv    Integrated clock gate of the kit
// -----------------------------------------------------------------------------

module dtx_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // One drive strength for every gate, so the branch trees start from the
  // same cell delay. The x4 cell drives the first level of a tree directly.
  ICGx4_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
