// =============================================================================
// status_cdc_tb.sv    STATUS read coherence through adaptation runs
// =============================================================================

`timescale 1ns/1ps

module status_cdc_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam logic [11:0] LANE_CTRL  = 12'h004;
  localparam logic [11:0] ADAPT_CFG  = 12'h008;
  localparam logic [11:0] ADAPT_CMD  = 12'h00C;
  localparam logic [11:0] STATUS     = 12'h010;
  localparam logic [11:0] IRQ_STATUS = 12'h014;
  localparam logic [11:0] IRQ_ENABLE = 12'h018;

  localparam logic [31:0] IRQ_DONE      = 32'h0000_0001;
  localparam logic [31:0] IRQ_ABORT     = 32'h0000_0002;
  localparam logic [31:0] IRQ_NO_SIGNAL = 32'h0000_0004;

  localparam int    BAD_READS_SHOWN = 20;
  localparam real   RUN_LIMIT_NS    = 400000.0;
  localparam real   SETTLE_LIMIT_NS = 20000.0;

  real pclk_period  = 10.0;
  real bbclk_period = 2.034505;
  real lclk_period  = 0.678168;
  real lclk_start [4] = '{0.113, 0.271, 0.397, 0.541};

  int runs  = 2;
  int chain = 1;
  int seed  = 0;

  initial begin
    void'($value$plusargs("lclk_ns=%f", lclk_period));
    void'($value$plusargs("runs=%d", runs));
    void'($value$plusargs("chain=%d", chain));
    void'($value$plusargs("cdc_seed=%d", seed));
  end

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic pclk  = 1'b0;
  logic bbclk = 1'b0;
  logic lclk [4] = '{default: 1'b0};

  logic presetn = 1'b0;
  logic bbrst_n = 1'b0;
  logic lrst_n [4] = '{default: 1'b0};

  // Edge times are accumulated in real time, so rounding to the time
  // precision does not build up into a period error
  initial begin : pclk_generator
    realtime edge_time;
    edge_time = 1.3;
    forever begin
      #(edge_time - $realtime);
      pclk = ~pclk;
      edge_time = edge_time + pclk_period / 2.0;
    end
  end

  initial begin : bbclk_generator
    realtime edge_time;
    edge_time = 0.77;
    forever begin
      #(edge_time - $realtime);
      bbclk = ~bbclk;
      edge_time = edge_time + bbclk_period / 2.0;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_lclk
    initial begin
      realtime edge_time;
      edge_time = lclk_start[n];
      forever begin
        #(edge_time - $realtime);
        lclk[n] = ~lclk[n];
        edge_time = edge_time + lclk_period / 2.0;
      end
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic [31:0] bb_tdata  [4] = '{default: '0};
  logic        bb_tvalid [4] = '{default: 1'b0};
  logic        bb_tready [4];

  logic [31:0] fbin_tdata  = '0;
  logic        fbin_tvalid = 1'b0;
  logic        fbin_tready;

  logic [11:0] paddr   = '0;
  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [31:0] pwdata  = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  logic [5:0]  dac_phase_a  [4];
  logic [23:0] dac_weight_a [4];
  logic [5:0]  dac_phase_b  [4];
  logic [23:0] dac_weight_b [4];
  logic [71:0] scan_out;

  dtx_top #(.NUM_PATHS(2)) dut (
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
    .bbin0_tdata   (bb_tdata[0]),
    .bbin0_tvalid  (bb_tvalid[0]),
    .bbin0_tready  (bb_tready[0]),
    .bbin1_tdata   (bb_tdata[1]),
    .bbin1_tvalid  (bb_tvalid[1]),
    .bbin1_tready  (bb_tready[1]),
    .bbin2_tdata   (bb_tdata[2]),
    .bbin2_tvalid  (bb_tvalid[2]),
    .bbin2_tready  (bb_tready[2]),
    .bbin3_tdata   (bb_tdata[3]),
    .bbin3_tvalid  (bb_tvalid[3]),
    .bbin3_tready  (bb_tready[3]),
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
    .dac0_phase_a  (dac_phase_a[0]),
    .dac0_weight_a (dac_weight_a[0]),
    .dac0_phase_b  (dac_phase_b[0]),
    .dac0_weight_b (dac_weight_b[0]),
    .dac1_phase_a  (dac_phase_a[1]),
    .dac1_weight_a (dac_weight_a[1]),
    .dac1_phase_b  (dac_phase_b[1]),
    .dac1_weight_b (dac_weight_b[1]),
    .dac2_phase_a  (dac_phase_a[2]),
    .dac2_weight_a (dac_weight_a[2]),
    .dac2_phase_b  (dac_phase_b[2]),
    .dac2_weight_b (dac_weight_b[2]),
    .dac3_phase_a  (dac_phase_a[3]),
    .dac3_weight_a (dac_weight_a[3]),
    .dac3_phase_b  (dac_phase_b[3]),
    .dac3_weight_b (dac_weight_b[3]),
    .scan_in       (72'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // ===========================================================================
  // Results
  // ===========================================================================

  int errors     = 0;
  int bad_reads  = 0;
  int reads      = 0;
  int steps      = 0;

  function automatic void fail(string message);
    errors++;
    $display("%12.3f ns  ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%12.3f ns  %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    $display("status_cdc: lclk %0.6f ns, seed %0d, %0d runs, %0d STATUS reads, %0d state steps, %0d bad reads",
             lclk_period, seed, runs, reads, steps, bad_reads);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL  %0d errors", errors);
    $finish;
  endtask

  initial begin : watchdog
    #1;
    #(SETTLE_LIMIT_NS * 2.0 + RUN_LIMIT_NS * (runs + 1));
    fail("watchdog: bench still running");
    finish_bench();
  end

  // ===========================================================================
  // Reference and feedback streams
  // ===========================================================================

  // The adapted chain offers a beat in every cycle, so its FIFO stays full
  // and the capture never sees a gap. Each accepted reference beat is sent as
  // the feedback beat of the same cycle, which gives the run a defined loop
  // gain and takes it through the LMS and table update.
  bit          streaming  = 1'b0;
  bit          beat_taken = 1'b0;
  logic [31:0] beat       = 32'h1234_5678;
  logic [31:0] noise      = 32'hACE1_2468;

  function automatic logic [31:0] next_noise(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Drive changes half a bbclk period away from the edges that use them
  always @(negedge bbclk) begin
    if (beat_taken) begin
      noise = next_noise(noise);
      beat = {16'($signed(noise[31:16]) >>> 2), 16'($signed(noise[15:0]) >>> 2)};
    end
    for (int n = 0; n < 4; n++) begin
      bb_tvalid[n] = streaming && n == chain;
      bb_tdata[n] = bb_tvalid[n] ? beat : 32'h0;
    end
    fbin_tvalid = bb_tvalid[chain] && bb_tready[chain];
    fbin_tdata = fbin_tvalid ? beat : 32'h0;
    beat_taken = bb_tvalid[chain] && bb_tready[chain];
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  // Called at a falling pclk edge. Transfers follow each other with no idle
  // cycle, so a STATUS read samples the register at every second pclk edge.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    for (int cycle = 0; !pready; cycle++) begin
      if (cycle == 200) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
        finish_bench();
      end
      @(negedge pclk);
    end
    read_data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("APB write of 0x%03h ended with pslverr", address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, '0, data, error);
    if (error)
      fail($sformatf("APB read of 0x%03h ended with pslverr", address));
  endtask

  // ===========================================================================
  // STATUS checks
  // ===========================================================================

  // Position of a state in the order of the current phase, -1 where the state
  // does not belong to it. A start-up goes from the fill to idle. A run goes
  // from idle through capture, alignment, gain, LMS and table update back to
  // idle, and idle is taken as the end once a run state has been read. Each
  // read is compared with the one before it, so one bad read is reported once
  // on the way in and at most once on the way out.
  localparam int PHASE_STARTUP = 0;
  localparam int PHASE_RUN     = 1;
  localparam int RUN_END       = 6;

  int          phase      = PHASE_STARTUP;
  int          last_place = 0;
  bit          run_begun  = 1'b0;
  int          run_index  = -1;
  logic [2:0]  last_state = '0;
  bit          have_last  = 1'b0;
  bit          seen [8];

  function automatic int position(logic [2:0] state);
    if (phase == PHASE_STARTUP) begin
      case (state)
        3'd1:    return 0;
        3'd0:    return 1;
        default: return -1;
      endcase
    end
    case (state)
      3'd0:    return run_begun ? RUN_END : 0;
      3'd2:    return 1;
      3'd3:    return 2;
      3'd4:    return 3;
      3'd5:    return 4;
      3'd6:    return 5;
      default: return -1;
    endcase
  endfunction

  function automatic string phase_name();
    return phase == PHASE_STARTUP ? "start-up" : $sformatf("run %0d", run_index);
  endfunction

  function automatic void bad_read(logic [31:0] word, string why);
    bad_reads++;
    if (bad_reads <= BAD_READS_SHOWN)
      fail($sformatf("%s: STATUS 0x%08h (state %0d, busy %0b) after state %0d: %s",
                     phase_name(), word, word[3:1], word[0], last_state, why));
    else
      errors++;
  endfunction

  task automatic read_status(output logic [31:0] word);
    logic [2:0] state;
    logic busy;
    int place;
    apb_read(STATUS, word);
    reads++;
    state = word[3:1];
    busy = word[0];

    if ($isunknown(word[3:0])) begin
      bad_read(word, "unknown bits");
      return;
    end

    place = position(state);
    if (state > 3'd6)
      bad_read(word, "no such engine state");
    else if (busy != (state != 3'd0))
      bad_read(word, busy ? "busy in idle" : "not busy outside idle");
    else if (place < 0)
      bad_read(word, "state outside this phase");
    else if (place < last_place)
      bad_read(word, "state goes back");

    if (place >= 0)
      last_place = place;
    if (phase == PHASE_RUN && state != 3'd0)
      run_begun = 1'b1;
    if (have_last && state != last_state)
      steps++;
    seen[state] = 1'b1;
    last_state = state;
    have_last = 1'b1;
  endtask

  function automatic void open_phase(int kind);
    phase = kind;
    last_place = 0;
    run_begun = 1'b0;
    for (int s = 0; s < 8; s++)
      seen[s] = 1'b0;
  endfunction

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin : stimulus
    logic [31:0] word;
    logic [31:0] control;
    realtime start;

    note($sformatf("lclk %0.6f ns, bbclk %0.6f ns, pclk %0.3f ns, chain %0d, %0d runs",
                   lclk_period, bbclk_period, pclk_period, chain, runs));

    // Resets
    #100;
    @(negedge pclk);
    presetn = 1'b1;
    #3.1;
    bbrst_n = 1'b1;
    for (int n = 0; n < 4; n++) begin
      #0.7;
      lrst_n[n] = 1'b1;
    end
    repeat (4)
      @(negedge pclk);

    // Start-up fill
    open_phase(PHASE_STARTUP);
    start = $realtime;
    do begin
      read_status(word);
      if ($realtime - start > SETTLE_LIMIT_NS) begin
        fail($sformatf("STATUS 0x%08h: fill not over after %0.0f ns", word, SETTLE_LIMIT_NS));
        finish_bench();
      end
    end while (word[17:16] != 2'b00 || word[3:0] != 4'd0);
    if (!seen[1])
      note("start-up: fill over before the first read");

    // Configuration and stream
    control = 32'h0000_8000 | (32'd1 << chain);
    apb_write(IRQ_ENABLE, IRQ_DONE | IRQ_ABORT | IRQ_NO_SIGNAL);
    apb_write(ADAPT_CFG, 32'h0000_0060 | 32'(chain));
    apb_write(LANE_CTRL, control);
    streaming = 1'b1;
    start = $realtime;
    do begin
      read_status(word);
      if ($realtime - start > SETTLE_LIMIT_NS) begin
        fail($sformatf("STATUS 0x%08h: lane %0d not live after %0.0f ns", word, chain, SETTLE_LIMIT_NS));
        finish_bench();
      end
    end while (!word[24 + chain]);

    // Adaptation runs
    for (int run = 0; run < runs; run++) begin
      // A few idle cycles before each start change the phase of bbclk
      // against pclk at which the run begins
      repeat (1 + (seed * 7 + run * 3) % 8)
        @(negedge pclk);
      apb_write(ADAPT_CMD, 32'h1);

      // Reads sample STATUS at every second pclk edge, and a run's steps keep
      // their parity against the start, so every second run waits one cycle
      // to sample the other edges
      if ((seed + run) % 2 == 1)
        @(negedge pclk);
      run_index = run;
      open_phase(PHASE_RUN);
      start = $realtime;
      forever begin
        read_status(word);
        if (irq && last_place == RUN_END)
          break;
        if ($realtime - start > RUN_LIMIT_NS) begin
          fail($sformatf("run %0d: no end after %0.0f ns, engine state %0d", run, RUN_LIMIT_NS, word[3:1]));
          finish_bench();
        end
      end
      for (int s = 2; s <= 6; s++)
        if (!seen[s])
          fail($sformatf("run %0d: engine state %0d never read", run, s));
      apb_read(IRQ_STATUS, word);
      if (word !== IRQ_DONE)
        fail($sformatf("run %0d: IRQ_STATUS 0x%08h, expected done alone", run, word));
      apb_write(IRQ_STATUS, '1);
      note($sformatf("run %0d: over after %0.0f ns, %0d reads and %0d steps so far", run,
                     $realtime - start, reads, steps));
    end

    finish_bench();
  end

endmodule
