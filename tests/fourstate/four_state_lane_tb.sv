// =============================================================================
//  four_state_lane_tb.sv    Lane outputs from X through each reset
// =============================================================================

`define HANDSHAKE(VALID, READY, WHAT)                                  \
  begin                                                                 \
    int waited;                                                         \
    VALID  = 1'b1;                                                      \
    waited = 0;                                                         \
    do begin                                                            \
      @(posedge bbclk);                                                 \
      waited++;                                                         \
      if (waited > HANDSHAKE_LIMIT) $fatal(1, "four_state: %s not accepted, %s", WHAT, phase); \
    end while (READY !== 1'b1);                                         \
    #(DRIVE_NS);                                                        \
    VALID = 1'b0;                                                       \
  end

module four_state_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  NUM_PATHS = 2;
  localparam real LCLK_NS   = 0.678168;
  localparam real BBCLK_NS  = 2.034505;
  localparam real DRIVE_NS  = 0.1;
  localparam int  HOLD      = 32;       // bbclk cycles in reset
  localparam int  SETTLE    = 8;        // bbclk cycles from release to watch
  localparam int  RUN       = 400;      // bbclk cycles of traffic after a reset
  localparam int  HANDSHAKE_LIMIT = 1000;  // bbclk cycles

  // ===========================================================================
  //  Clocks
  // ===========================================================================
  logic lclk  = 1'b0;
  logic bbclk = 1'b0;

  // +lclk_ns=P runs lclk at P ns. Its edges are then placed from their ideal
  // times, because the simulator rounds every delay to 1 ps and a half period
  // of 0.3125 ns would otherwise give 0.626 ns.
  initial begin : lclk_wave
    real lclk_ns;
    real edge_ns;
    if ($value$plusargs("lclk_ns=%f", lclk_ns)) begin
      if (!(lclk_ns > 0.0)) $fatal(1, "four_state: lclk_ns must be a positive period");
      edge_ns = 0.0;
      forever begin
        edge_ns += lclk_ns / 2.0;
        #(edge_ns - $realtime);
        lclk = ~lclk;
      end
    end
    forever #(LCLK_NS / 2.0) lclk = ~lclk;
  end
  initial begin
    #0.287;
    forever #(BBCLK_NS / 2.0) bbclk = ~bbclk;
  end

  // Period as simulated, which the script holds to the one it asked for
  initial begin : lclk_measure
    realtime first_ns;
    repeat (100) @(posedge lclk);
    first_ns = $realtime;
    repeat (1000) @(posedge lclk);
    $display("four_state: lclk period %0.6f ns", ($realtime - first_ns) / 1000.0);
  end

  // ===========================================================================
  //  Design under test
  // ===========================================================================
  logic                   lrst_n    = 1'b0;
  logic                   bbrst_n   = 1'b0;
  logic [31:0]            bb_tdata  = '0;
  logic                   bb_tvalid = 1'b0;
  wire                    bb_tready;
  logic                   tw_valid  = 1'b0;
  logic [6:0]             tw_addr   = '0;
  logic [63:0]            tw_data   = '0;
  wire                    tw_ready;
  logic                   cfg_valid = 1'b0;
  logic [15:0]            cfg_data  = '0;
  wire                    cfg_ready;
  wire                    sts_cfg_pending;
  wire                    sts_lrst;
  wire                    sts_idle;
  wire                    sts_live;
  wire                    sts_fill;
  wire                    sts_underflow;
  wire [3*NUM_PATHS-1:0]  dac_phase_a;
  wire [12*NUM_PATHS-1:0] dac_weight_a;
  wire [3*NUM_PATHS-1:0]  dac_phase_b;
  wire [12*NUM_PATHS-1:0] dac_weight_b;
  logic [15:0]            scan_in   = '0;
  wire  [15:0]            scan_out;
  logic                   scan_en   = 1'b0;
  logic                   test_mode = 1'b0;

  dtx_lane dut (
    .lclk            (lclk),
    .lrst_n          (lrst_n),
    .bbclk           (bbclk),
    .bbrst_n         (bbrst_n),
    .bb_tdata        (bb_tdata),
    .bb_tvalid       (bb_tvalid),
    .bb_tready       (bb_tready),
    .tw_valid        (tw_valid),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data),
    .tw_ready        (tw_ready),
    .cfg_valid       (cfg_valid),
    .cfg_data        (cfg_data),
    .cfg_ready       (cfg_ready),
    .sts_cfg_pending (sts_cfg_pending),
    .sts_lrst        (sts_lrst),
    .sts_idle        (sts_idle),
    .sts_live        (sts_live),
    .sts_fill        (sts_fill),
    .sts_underflow   (sts_underflow),
    .dac_phase_a     (dac_phase_a),
    .dac_weight_a    (dac_weight_a),
    .dac_phase_b     (dac_phase_b),
    .dac_weight_b    (dac_weight_b),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  // ===========================================================================
  //  Output watch
  // ===========================================================================
  bit    watching = 1'b0;
  int    unknown_ports = 0;
  string phase = "first release";
  bit    seen [string];

  function automatic void look(string name, logic [63:0] value);
    if (!$isunknown(value)) return;
    if (!seen.exists(name)) begin
      seen[name] = 1'b1;
      unknown_ports++;
      $display("four_state: %s unknown (%h) at %0.3f ns, %s", name, value, $realtime, phase);
    end
  endfunction

  task automatic look_all();
    look("bb_tready",       bb_tready);
    look("tw_ready",        tw_ready);
    look("cfg_ready",       cfg_ready);
    look("sts_cfg_pending", sts_cfg_pending);
    look("sts_lrst",        sts_lrst);
    look("sts_idle",        sts_idle);
    look("sts_live",        sts_live);
    look("sts_fill",        sts_fill);
    look("sts_underflow",   sts_underflow);
    look("dac_phase_a",     dac_phase_a);
    look("dac_weight_a",    dac_weight_a);
    look("dac_phase_b",     dac_phase_b);
    look("dac_weight_b",    dac_weight_b);
    // Chain ends show their last flop, which need not be reset, so the
    // scan flush checks them instead
  endtask

  always @(negedge lclk) if (watching) look_all();
  always @(negedge bbclk) if (watching) look_all();

  // The watch means little unless samples reached the RF-DAC pins
  int live_cycles = 0;
  always @(posedge lclk) if ((|dac_weight_a) === 1'b1 || (|dac_weight_b) === 1'b1) live_cycles++;

  // ===========================================================================
  //  Traffic
  // ===========================================================================
  always @(posedge bbclk) begin
    if (bb_tvalid && bb_tready === 1'b1) begin
      bb_tdata <= #(DRIVE_NS) {bb_tdata[31:16] - 16'd1511, bb_tdata[15:0] + 16'd977};
    end
  end

  task automatic step(int cycles);
    repeat (cycles) @(posedge bbclk);
    #(DRIVE_NS);
  endtask

  task automatic configure();
    cfg_data = {8'd0, 4'd2, 1'b0, 1'b0, 1'b0, 1'b1};
    `HANDSHAKE(cfg_valid, cfg_ready, "configuration write")
    tw_addr = 7'd5;
    tw_data = {16'sd15000, -16'sd2000, 16'sd300, 16'sd40};
    `HANDSHAKE(tw_valid, tw_ready, "table write")
    bb_tvalid = 1'b1;
  endtask

  task automatic pulse(ref logic reset_n, input string name);
    phase   = {name, " pulse"};
    reset_n = 1'b0;
    step(HOLD);
    reset_n = 1'b1;
    step(SETTLE);
    phase = {"after ", name};
    configure();
    step(RUN);
  endtask

  // ===========================================================================
  //  Sequence
  // ===========================================================================
  initial begin
    step(HOLD);
    lrst_n  = 1'b1;
    bbrst_n = 1'b1;
    step(SETTLE);
    watching = 1'b1;
    configure();
    step(RUN);

    pulse(lrst_n, "lrst_n");
    pulse(bbrst_n, "bbrst_n");

    phase   = "lrst_n and bbrst_n pulse";
    lrst_n  = 1'b0;
    bbrst_n = 1'b0;
    step(HOLD);
    lrst_n  = 1'b1;
    bbrst_n = 1'b1;
    step(SETTLE);
    phase = "after both resets";
    configure();
    step(RUN);

    if (live_cycles == 0) $fatal(1, "four_state: no weight reached the RF-DAC pins");
    $display("four_state: %0d lclk cycles with weights at the RF-DAC pins", live_cycles);
    $display("four_state: dtx_lane unknown_ports %0d", unknown_ports);
    $finish;
  end

endmodule
