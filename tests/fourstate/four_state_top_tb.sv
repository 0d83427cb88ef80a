// =============================================================================
//  four_state_top_tb.sv    Top outputs from X through each reset
// =============================================================================

module four_state_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  NUM_PATHS  = 2;
  localparam real LCLK_NS    = 0.678168;
  localparam real BBCLK_NS   = 2.034505;
  localparam real PCLK_NS    = 10.0;
  localparam real DRIVE_NS   = 0.1;
  localparam int  HOLD       = 8;        // pclk cycles in reset
  localparam int  SETTLE     = 4;        // pclk cycles from release to watch
  localparam int  RUN        = 120;      // pclk cycles of traffic after a reset
  localparam int  WAIT_LIMIT = 400;      // pclk cycles for one APB access

  localparam logic [11:0] LANE_CTRL  = 12'h004;
  localparam logic [11:0] ADAPT_CMD  = 12'h00C;
  localparam logic [11:0] STATUS     = 12'h010;
  localparam logic [11:0] IRQ_ENABLE = 12'h018;

  // ===========================================================================
  //  Clocks
  // ===========================================================================
  logic [3:0] lclk  = '0;
  logic       bbclk = 1'b0;
  logic       pclk  = 1'b0;

  // The four LO clocks differ slightly, as separate dividers would.
  // +lclk_ns=P runs them near P ns, with edges placed from their ideal times,
  // because the simulator rounds every delay to 1 ps.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lclk
    initial begin
      real lclk_ns;
      real edge_ns;
      if ($value$plusargs("lclk_ns=%f", lclk_ns)) begin
        if (!(lclk_ns > 0.0)) $fatal(1, "four_state: lclk_ns must be a positive period");
        edge_ns = 0.05 * lane;
        #(edge_ns);
        forever begin
          edge_ns += lclk_ns * (1.0 + 0.0007 * lane) / 2.0;
          #(edge_ns - $realtime);
          lclk[lane] = ~lclk[lane];
        end
      end
      #(0.05 * lane);
      forever #(LCLK_NS * (1.0 + 0.0007 * lane) / 2.0) lclk[lane] = ~lclk[lane];
    end
  end

  // Period as simulated, which the script holds to the one it asked for
  initial begin : lclk_measure
    realtime first_ns;
    repeat (100) @(posedge lclk[0]);
    first_ns = $realtime;
    repeat (1000) @(posedge lclk[0]);
    $display("four_state: lclk period %0.6f ns", ($realtime - first_ns) / 1000.0);
  end
  initial begin
    #0.287;
    forever #(BBCLK_NS / 2.0) bbclk = ~bbclk;
  end
  initial begin
    #1.3;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // ===========================================================================
  //  Design under test
  // ===========================================================================
  logic                   presetn  = 1'b0;
  logic                   bbrst_n  = 1'b0;
  logic [3:0]             lrst_n   = '0;
  logic [31:0]            bbin_tdata [4];
  logic [3:0]             bbin_tvalid = '0;
  wire  [3:0]             bbin_tready;
  logic [31:0]            fbin_tdata  = '0;
  logic                   fbin_tvalid = 1'b0;
  wire                    fbin_tready;
  logic [11:0]            paddr    = '0;
  logic                   psel     = 1'b0;
  logic                   penable  = 1'b0;
  logic                   pwrite   = 1'b0;
  logic [31:0]            pwdata   = '0;
  wire  [31:0]            prdata;
  wire                    pready;
  wire                    pslverr;
  wire                    irq;
  wire [3*NUM_PATHS-1:0]  phase_a  [4];
  wire [12*NUM_PATHS-1:0] weight_a [4];
  wire [3*NUM_PATHS-1:0]  phase_b  [4];
  wire [12*NUM_PATHS-1:0] weight_b [4];
  logic [71:0]            scan_in   = '0;
  wire  [71:0]            scan_out;
  logic                   scan_en   = 1'b0;
  logic                   test_mode = 1'b0;

  initial for (int lane = 0; lane < 4; lane++) bbin_tdata[lane] = 32'h0100_0200 * (lane + 1);

  dtx_top dut (
    .pclk          (pclk),
    .presetn       (presetn),
    .bbclk         (bbclk),
    .bbrst_n       (bbrst_n),
    .lclk0         (lclk[0]),
    .lclk1         (lclk[1]),
    .lclk2         (lclk[2]),
    .lclk3         (lclk[3]),
    .lrst0_n       (lrst_n[0]),
    .lrst1_n       (lrst_n[1]),
    .lrst2_n       (lrst_n[2]),
    .lrst3_n       (lrst_n[3]),
    .bbin0_tdata   (bbin_tdata[0]),
    .bbin0_tvalid  (bbin_tvalid[0]),
    .bbin0_tready  (bbin_tready[0]),
    .bbin1_tdata   (bbin_tdata[1]),
    .bbin1_tvalid  (bbin_tvalid[1]),
    .bbin1_tready  (bbin_tready[1]),
    .bbin2_tdata   (bbin_tdata[2]),
    .bbin2_tvalid  (bbin_tvalid[2]),
    .bbin2_tready  (bbin_tready[2]),
    .bbin3_tdata   (bbin_tdata[3]),
    .bbin3_tvalid  (bbin_tvalid[3]),
    .bbin3_tready  (bbin_tready[3]),
    .fbin_tdata    (fbin_tdata),
    .fbin_tvalid   (fbin_tvalid),
    .fbin_tready   (fbin_tready),
    .apb_paddr     (paddr),
    .apb_psel      (psel),
    .apb_penable   (penable),
    .apb_pwrite    (pwrite),
    .apb_pwdata    (pwdata),
    .apb_prdata    (prdata),
    .apb_pready    (pready),
    .apb_pslverr   (pslverr),
    .apb_irq       (irq),
    .dac0_phase_a  (phase_a[0]),
    .dac0_weight_a (weight_a[0]),
    .dac0_phase_b  (phase_b[0]),
    .dac0_weight_b (weight_b[0]),
    .dac1_phase_a  (phase_a[1]),
    .dac1_weight_a (weight_a[1]),
    .dac1_phase_b  (phase_b[1]),
    .dac1_weight_b (weight_b[1]),
    .dac2_phase_a  (phase_a[2]),
    .dac2_weight_a (weight_a[2]),
    .dac2_phase_b  (phase_b[2]),
    .dac2_weight_b (weight_b[2]),
    .dac3_phase_a  (phase_a[3]),
    .dac3_weight_a (weight_a[3]),
    .dac3_phase_b  (phase_b[3]),
    .dac3_weight_b (weight_b[3]),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // ===========================================================================
  //  Output watch
  // ===========================================================================
  bit    watching = 1'b0;
  int    unknown_ports = 0;
  string phase = "first release";
  bit    seen [string];

  function automatic void look(string name, logic [71:0] value);
    if (!$isunknown(value)) return;
    if (!seen.exists(name)) begin
      seen[name] = 1'b1;
      unknown_ports++;
      $display("four_state: %s unknown (%h) at %0.3f ns, %s", name, value, $realtime, phase);
    end
  endfunction

  task automatic look_all();
    for (int lane = 0; lane < 4; lane++) begin
      look($sformatf("bbin%0d_tready", lane),  bbin_tready[lane]);
      look($sformatf("dac%0d_phase_a", lane),  phase_a[lane]);
      look($sformatf("dac%0d_weight_a", lane), weight_a[lane]);
      look($sformatf("dac%0d_phase_b", lane),  phase_b[lane]);
      look($sformatf("dac%0d_weight_b", lane), weight_b[lane]);
    end
    look("fbin_tready", fbin_tready);
    look("apb_prdata",  prdata);
    look("apb_pready",  pready);
    look("apb_pslverr", pslverr);
    look("apb_irq",     irq);
    // Chain ends show their last flop, which need not be reset, so the
    // scan flush checks them instead
  endtask

  always @(negedge bbclk) if (watching) look_all();
  always @(negedge pclk) if (watching) look_all();
  for (genvar lane = 0; lane < 4; lane++) begin : g_watch
    always @(negedge lclk[lane]) if (watching) look_all();
  end

  // The watch means little unless samples reached the RF-DAC pins
  int live_cycles = 0;
  always @(posedge lclk[0]) if ((|weight_a[0]) === 1'b1 || (|weight_b[0]) === 1'b1) live_cycles++;

  // ===========================================================================
  //  Traffic
  // ===========================================================================
  always @(posedge bbclk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (bbin_tvalid[lane] && bbin_tready[lane] === 1'b1) begin
        bbin_tdata[lane] <= #(DRIVE_NS) {bbin_tdata[lane][31:16] - 16'd1511, bbin_tdata[lane][15:0] + 16'd977};
      end
    end
    if (fbin_tvalid && fbin_tready === 1'b1) begin
      fbin_tdata <= #(DRIVE_NS) {fbin_tdata[31:16] + 16'd613, fbin_tdata[15:0] - 16'd1201};
    end
  end

  task automatic step(int cycles);
    repeat (cycles) @(posedge pclk);
    #(DRIVE_NS);
  endtask

  // An access into a domain in reset may end with pslverr, which is no fault here
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    int waited;
    paddr   = address;
    pwrite  = write;
    pwdata  = data;
    psel    = 1'b1;
    penable = 1'b0;
    step(1);
    penable = 1'b1;
    waited  = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > WAIT_LIMIT) $fatal(1, "four_state: APB access to %h never ended, %s", address, phase);
    end while (pready !== 1'b1);
    #(DRIVE_NS);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic configure();
    apb_access(1'b1, IRQ_ENABLE, 32'h0000_00F7);
    apb_access(1'b1, LANE_CTRL, 32'h0000_200F);
    apb_access(1'b0, STATUS, '0);
    bbin_tvalid = '1;
    fbin_tvalid = 1'b1;
    step(RUN / 2);
    apb_access(1'b1, ADAPT_CMD, 32'h0000_0001);
    step(RUN / 2);
  endtask

  task automatic pulse(ref logic reset_n, input string name);
    phase   = {name, " pulse"};
    reset_n = 1'b0;
    step(HOLD);
    reset_n = 1'b1;
    step(SETTLE);
    phase = {"after ", name};
    configure();
  endtask

  // ===========================================================================
  //  Sequence
  // ===========================================================================
  initial begin
    step(HOLD);
    presetn = 1'b1;
    bbrst_n = 1'b1;
    lrst_n  = '1;
    step(SETTLE);
    watching = 1'b1;
    configure();

    pulse(presetn, "presetn");
    pulse(bbrst_n, "bbrst_n");
    for (int lane = 0; lane < 4; lane++) begin
      phase        = $sformatf("lrst%0d_n pulse", lane);
      lrst_n[lane] = 1'b0;
      step(HOLD);
      lrst_n[lane] = 1'b1;
      step(SETTLE);
      phase = $sformatf("after lrst%0d_n", lane);
      configure();
    end

    phase   = "all resets pulse";
    presetn = 1'b0;
    bbrst_n = 1'b0;
    lrst_n  = '0;
    step(HOLD);
    presetn = 1'b1;
    bbrst_n = 1'b1;
    lrst_n  = '1;
    step(SETTLE);
    phase = "after all resets";
    configure();

    if (live_cycles == 0) $fatal(1, "four_state: no weight reached the RF-DAC pins of lane 0");
    $display("four_state: %0d lclk0 cycles with weights at the RF-DAC pins", live_cycles);
    $display("four_state: dtx_top unknown_ports %0d", unknown_ports);
    $finish;
  end

endmodule
