// -----------------------------------------------------------------------------
// dtx_sector_seq.sv    Phase assignment of RF-DAC cell groups A and B
// -----------------------------------------------------------------------------

module dtx_sector_seq #(
  parameter int NUM_PATHS = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    enable,
  input  logic                    mute,
  input  logic [3*NUM_PATHS-1:0]  in_k,
  input  logic [12*NUM_PATHS-1:0] in_wl,
  input  logic [12*NUM_PATHS-1:0] in_wh,
  input  logic [NUM_PATHS-1:0]    in_live,
  output logic [3*NUM_PATHS-1:0]  dac_phase_a,
  output logic [3*NUM_PATHS-1:0]  dac_phase_b,
  output logic [12*NUM_PATHS-1:0] dac_weight_a,
  output logic [12*NUM_PATHS-1:0] dac_weight_b
);

  // ===========================================================================
  // Even and odd phase of each octant
  // ===========================================================================

  logic [2:0]           even_phase [NUM_PATHS];
  logic [2:0]           odd_phase [NUM_PATHS];
  logic [11:0]          even_weight [NUM_PATHS];
  logic [11:0]          odd_weight [NUM_PATHS];
  logic [NUM_PATHS-1:0] live;

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_PATHS; s++) begin
      if (in_k[3*s]) begin
        even_phase[s]  <= in_k[3*s +: 3] + 3'd1;
        odd_phase[s]   <= in_k[3*s +: 3];
        even_weight[s] <= in_wh[12*s +: 12];
        odd_weight[s]  <= in_wl[12*s +: 12];
      end else begin
        even_phase[s]  <= in_k[3*s +: 3];
        odd_phase[s]   <= in_k[3*s +: 3] + 3'd1;
        even_weight[s] <= in_wl[12*s +: 12];
        odd_weight[s]  <= in_wh[12*s +: 12];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
    end else begin
      live <= in_live;
    end
  end

  // ===========================================================================
  // Group state and weight zeroing
  // ===========================================================================

  // The state seen by sample 0 is the last sample's output phase pair, and a
  // sample that is not live leaves the pair (0, 1) behind, as at reset.
  logic [2:0] state_a [NUM_PATHS];
  logic [2:0] state_b [NUM_PATHS];
  logic       weights_on;

  assign weights_on = enable && !mute;

  always_comb begin
    state_a[0] = dac_phase_a[3*(NUM_PATHS-1) +: 3];
    state_b[0] = dac_phase_b[3*(NUM_PATHS-1) +: 3];
    for (int s = 1; s < NUM_PATHS; s++) begin
      state_a[s] = live[s-1] ? even_phase[s-1] : 3'd0;
      state_b[s] = live[s-1] ? odd_phase[s-1] : 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < NUM_PATHS; s++) begin
        dac_phase_a[3*s +: 3]   <= 3'd0;
        dac_phase_b[3*s +: 3]   <= 3'd1;
        dac_weight_a[12*s +: 12] <= 12'd0;
        dac_weight_b[12*s +: 12] <= 12'd0;
      end
    end else begin
      for (int s = 0; s < NUM_PATHS; s++) begin
        dac_phase_a[3*s +: 3]   <= live[s] ? even_phase[s] : 3'd0;
        dac_phase_b[3*s +: 3]   <= live[s] ? odd_phase[s] : 3'd1;
        dac_weight_a[12*s +: 12] <= (live[s] && weights_on && even_phase[s] == state_a[s]) ? even_weight[s] : 12'd0;
        dac_weight_b[12*s +: 12] <= (live[s] && weights_on && odd_phase[s] == state_b[s]) ? odd_weight[s] : 12'd0;
      end
    end
  end

endmodule
