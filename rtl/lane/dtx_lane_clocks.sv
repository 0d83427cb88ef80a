// -----------------------------------------------------------------------------
// dtx_lane_clocks.sv    Lane clock root, branch gates and lclk reset
// -----------------------------------------------------------------------------

module dtx_lane_clocks (
  input  logic       lclk,
  input  logic       lrst_n,
  input  logic       test_mode,
  input  logic       awake,
  input  logic       status_ack,
  output logic       status_req,
  output logic       lclk_rst,
  output logic       gate_open,
  output logic       hb1_sel,
  output logic       hb2_sel,
  output logic       gclk_full,
  output logic       gclk_div2,
  output logic       gclk_div4
);

  // ===========================================================================
  // Reset synchronizer and status handshake
  // ===========================================================================

  logic [1:0] phase;
  logic       reset_raw;
  logic       ack_seen;
  logic [3:0] hold_count;
  logic       hold_done;
  logic       reset_cause;

  dtx_reset_sync u_reset_sync (
    .clk       (lclk),
    .rst_n_raw (lrst_n),
    .rst       (reset_raw)
  );

  dtx_sync2 u_ack_sync (
    .clk (lclk),
    .rst (1'b0),
    .d   (status_ack),
    .q   (ack_seen)
  );

  // Gates are forced open from the first cycle of a reset, so eight cycles
  // after the raw release every divided flop has seen at least two edges.
  always_ff @(posedge lclk) begin
    if (reset_raw) begin
      hold_count <= '0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  assign hold_done = hold_count[3];

  always_ff @(posedge lclk) begin
    if (reset_raw) begin
      status_req <= 1'b1;
    end else if (hold_done && ack_seen) begin
      status_req <= 1'b0;
    end
  end

  assign reset_cause = reset_raw | status_req | ack_seen;

  // Release only on the edge that ends phase 3. The gates are back on their
  // divided pattern by then, so the first free edge of every branch falls at
  // its own phase and no divided path is clocked at the full rate.
  always_ff @(posedge lclk) begin
    if (reset_cause) begin
      lclk_rst <= 1'b1;
    end else if (phase == 2'd3) begin
      lclk_rst <= 1'b0;
    end
  end

  // ===========================================================================
  // Phase counter and gate enables
  // ===========================================================================

  logic       enable_full;
  logic       enable_div2;
  logic       enable_div4;

  always_ff @(posedge lclk) begin
    if (reset_raw) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // An enable loaded at one edge passes the next edge. lclk_div2 passes the
  // edges that end phases 1 and 3, lclk_div4 the edge that ends phase 3.
  always_ff @(posedge lclk) begin
    enable_full <= reset_cause | awake;
    enable_div2 <= reset_cause | (awake & ~phase[0]);
    enable_div4 <= reset_cause | (awake & (phase == 2'd2));
  end

  assign gate_open = enable_full;

  // Half-band sample selects
  assign hb1_sel = phase[1];
  assign hb2_sel = phase[0];

  // ===========================================================================
  // Branch clock gates
  // ===========================================================================

  dtx_clock_gate u_gate_lclk (
    .clk     (lclk),
    .en      (enable_full),
    .test_en (test_mode),
    .gclk    (gclk_full)
  );

  dtx_clock_gate u_gate_div2 (
    .clk     (lclk),
    .en      (enable_div2),
    .test_en (test_mode),
    .gclk    (gclk_div2)
  );

  dtx_clock_gate u_gate_div4 (
    .clk     (lclk),
    .en      (enable_div4),
    .test_en (test_mode),
    .gclk    (gclk_div4)
  );

endmodule
