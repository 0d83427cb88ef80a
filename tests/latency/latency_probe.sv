// =============================================================================
//  latency_probe.sv    One lane driven with a single impulse
// =============================================================================

`define LATENCY_WAIT(CONDITION, WHAT)                                          \
  begin                                                                        \
    int waited;                                                                \
    waited = 0;                                                                \
    while (!(CONDITION)) begin                                                 \
      @(posedge bbclk);                                                        \
      waited++;                                                                \
      if (waited > TIMEOUT) $fatal(1, "latency: NUM_PATHS=%0d, no %s", NUM_PATHS, WHAT); \
    end                                                                        \
    #(DRIVE_NS);                                                               \
  end

`define LATENCY_HANDSHAKE(READY, WHAT)                                         \
  begin                                                                        \
    int waited;                                                                \
    waited = 0;                                                                \
    do begin                                                                   \
      @(posedge bbclk);                                                        \
      waited++;                                                                \
      if (waited > TIMEOUT) $fatal(1, "latency: NUM_PATHS=%0d, no %s", NUM_PATHS, WHAT); \
    end while (READY !== 1'b1);                                                \
    #(DRIVE_NS);                                                               \
  end

module latency_probe #(
  parameter int NUM_PATHS = 2
) (
  input  logic lclk,
  input  logic bbclk,
  output logic done
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real DRIVE_NS = 0.1;
  localparam int  STEADY   = 200;      // lclk cycles without change before the impulse
  localparam int  TIMEOUT  = 4000;     // bbclk cycles for any wait
  localparam int  REACH    = 400;      // lclk cycles for the impulse to reach either end

  // ===========================================================================
  //  Design under test
  // ===========================================================================
  logic                   lrst_n    = 1'b0;
  logic                   bbrst_n   = 1'b0;
  logic [31:0]            bb_tdata  = '0;
  logic                   bb_tvalid = 1'b0;
  wire                    bb_tready;
  logic                   cfg_valid = 1'b0;
  logic [15:0]            cfg_data  = '0;
  wire                    cfg_ready;
  wire                    sts_cfg_pending;
  wire                    sts_live;
  wire                    sts_fill;
  wire [3*NUM_PATHS-1:0]  dac_phase_a;
  wire [12*NUM_PATHS-1:0] dac_weight_a;
  wire [3*NUM_PATHS-1:0]  dac_phase_b;
  wire [12*NUM_PATHS-1:0] dac_weight_b;

  dtx_lane #(
    .NUM_PATHS (NUM_PATHS)
  ) dut (
    .lclk            (lclk),
    .lrst_n          (lrst_n),
    .bbclk           (bbclk),
    .bbrst_n         (bbrst_n),
    .bb_tdata        (bb_tdata),
    .bb_tvalid       (bb_tvalid),
    .bb_tready       (bb_tready),
    .tw_valid        (1'b0),
    .tw_addr         (7'd0),
    .tw_data         (64'd0),
    .tw_ready        (),
    .cfg_valid       (cfg_valid),
    .cfg_data        (cfg_data),
    .cfg_ready       (cfg_ready),
    .sts_cfg_pending (sts_cfg_pending),
    .sts_lrst        (),
    .sts_idle        (),
    .sts_live        (sts_live),
    .sts_fill        (sts_fill),
    .sts_underflow   (),
    .dac_phase_a     (dac_phase_a),
    .dac_weight_a    (dac_weight_a),
    .dac_phase_b     (dac_phase_b),
    .dac_weight_b    (dac_weight_b),
    .scan_in         (16'd0),
    .scan_out        (),
    .scan_en         (1'b0),
    .test_mode       (1'b0)
  );

  // ===========================================================================
  //  Change detection
  // ===========================================================================

  // Both ends are read between edges, so a register written on edge n shows
  // its new value at cycle n
  logic [32*NUM_PATHS-1:0] hb2_word;
  logic [30*NUM_PATHS-1:0] dac_word;
  logic [32*NUM_PATHS-1:0] hb2_last;
  logic [30*NUM_PATHS-1:0] dac_last;
  longint cycle      = 0;
  longint hb2_change = -1;
  longint dac_change = -1;
  bit     armed      = 1'b0;

  assign hb2_word = {dut.u_hb2.out_q, dut.u_hb2.out_i};
  assign dac_word = {dac_phase_a, dac_weight_a, dac_phase_b, dac_weight_b};

  always @(posedge lclk) cycle++;

  always @(negedge lclk) begin
    if (armed && hb2_change < 0 && hb2_word !== hb2_last) hb2_change = cycle;
    if (armed && dac_change < 0 && dac_word !== dac_last) dac_change = cycle;
    hb2_last <= hb2_word;
    dac_last <= dac_word;
  end

  // ===========================================================================
  //  Stimulus
  // ===========================================================================
  initial begin
    done = 1'b0;
    repeat (32) @(posedge bbclk);
    #(DRIVE_NS);
    lrst_n  = 1'b1;
    bbrst_n = 1'b1;

    `LATENCY_WAIT(sts_fill === 1'b0, "end of the table fill")
    cfg_data  = {8'd0, 4'd4, 1'b0, 1'b0, 1'b0, 1'b1};
    cfg_valid = 1'b1;
    `LATENCY_HANDSHAKE(cfg_ready, "configuration handshake")
    cfg_valid = 1'b0;

    bb_tvalid = 1'b1;
    `LATENCY_WAIT(sts_live === 1'b1, "live stream")

    // Both ends must rest before the impulse enters
    armed = 1'b1;
    repeat (STEADY) @(posedge lclk);
    if (hb2_change >= 0 || dac_change >= 0)
      $fatal(1, "latency: NUM_PATHS=%0d, the outputs move without input", NUM_PATHS);

    // The stream carries zeros and one full-scale beat
    bb_tdata = {16'sd32767, 16'sd32767};
    `LATENCY_HANDSHAKE(bb_tready, "impulse accepted")
    bb_tdata = '0;
    repeat (REACH) @(posedge lclk);
    if (hb2_change < 0 || dac_change < 0)
      $fatal(1, "latency: NUM_PATHS=%0d, the impulse reached HB2 at %0d and the pins at %0d",
             NUM_PATHS, hb2_change, dac_change);

    $display("latency: NUM_PATHS=%0d HB2 output at lclk cycle %0d, RF-DAC pins at %0d",
             NUM_PATHS, hb2_change, dac_change);
    $display("latency: NUM_PATHS=%0d cycles %0d", NUM_PATHS, dac_change - hb2_change);
    done = 1'b1;
  end

endmodule
