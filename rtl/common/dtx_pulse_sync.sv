// -----------------------------------------------------------------------------
// dtx_pulse_sync.sv    Toggle pulse synchronizer
// -----------------------------------------------------------------------------

module dtx_pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic pulse_out
);

  logic toggle;
  logic toggle_sync;
  logic toggle_seen;

  // Source toggle
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      toggle <= 1'b0;
    end else if (pulse) begin
      toggle <= ~toggle;
    end
  end

  // Destination edge detect
  dtx_sync2 u_sync (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (toggle),
    .q   (toggle_sync)
  );

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign pulse_out = toggle_sync ^ toggle_seen;

endmodule
