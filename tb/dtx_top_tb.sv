// =============================================================================
// dtx_top_tb.sv    Self-checking testbench of the top level
// =============================================================================

`timescale 1ns/1ps

module dtx_top_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam string CASES         = "tests/cases/top/";
  localparam int    SOURCE_DEPTH  = 2048;
  localparam int    EXPECT_DEPTH  = 16384;
  localparam int    WINDOW_CYCLES = 6000;

  // Register offsets
  localparam logic [11:0] ID         = 12'h000;
  localparam logic [11:0] LANE_CTRL  = 12'h004;
  localparam logic [11:0] ADAPT_CFG  = 12'h008;
  localparam logic [11:0] ADAPT_CMD  = 12'h00C;
  localparam logic [11:0] STATUS     = 12'h010;
  localparam logic [11:0] IRQ_STATUS = 12'h014;
  localparam logic [11:0] IRQ_ENABLE = 12'h018;
  localparam logic [11:0] ALIGN      = 12'h01C;
  localparam logic [11:0] LOOP_GAIN  = 12'h020;
  localparam logic [11:0] CAP_ADDR   = 12'h024;
  localparam logic [11:0] CAP_DATA   = 12'h028;
  localparam logic [11:0] TBL_ADDR   = 12'h02C;
  localparam logic [11:0] TBL_GAIN_I = 12'h030;
  localparam logic [11:0] TBL_GAIN_Q = 12'h034;

  // Register values
  localparam logic [31:0] ID_VALUE        = 32'h4454_5801;
  localparam logic [31:0] LANE_CTRL_RESET = 32'h0000_8000;
  localparam logic [31:0] ADAPT_CFG_RESET = 32'h0000_0060;
  localparam logic [31:0] LOOP_GAIN_RESET = 32'h0000_4000;
  localparam logic [31:0] UNITY_GAIN_I    = 32'h4000_0000;

  // STATUS fields
  localparam logic [31:0] BUSY        = 32'h0000_0001;
  localparam logic [31:0] STATE       = 32'h0000_000E;
  localparam logic [31:0] LANE_RESET  = 32'h0000_00F0;
  localparam logic [31:0] LANE_IDLE   = 32'h0000_0F00;
  localparam logic [31:0] CFG_PENDING = 32'h0000_F000;
  localparam logic [31:0] BB_RESET    = 32'h0001_0000;
  localparam logic [31:0] FILL        = 32'h0002_0000;
  localparam logic [31:0] LANE_LIVE   = 32'h0F00_0000;
  localparam logic [31:0] SETTLED     = BUSY | LANE_RESET | CFG_PENDING | BB_RESET | FILL;

  // IRQ_STATUS fields
  localparam logic [31:0] IRQ_DONE      = 32'h0000_0001;
  localparam logic [31:0] IRQ_ABORT     = 32'h0000_0002;
  localparam logic [31:0] IRQ_NO_SIGNAL = 32'h0000_0004;

  // Feedback timing against the reference beats of its chain
  localparam int FEEDBACK_WITH  = 0;
  localparam int FEEDBACK_LATE  = 1;
  localparam int FEEDBACK_AHEAD = 2;
  localparam int CAPTURE_LENGTH = 1024;

  // Checker modes
  localparam int CHECK_OFF   = 0;
  localparam int CHECK_ZERO  = 1;
  localparam int CHECK_MATCH = 2;
  localparam int CHECK_IDLE  = 3;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real pclk_period  = 10.0;
  real bbclk_period = 2.034505;
  real lclk_period  = 0.678168;
  real lclk_start [4] = '{0.113, 0.271, 0.397, 0.541};

  logic pclk  = 1'b0;
  logic bbclk = 1'b0;
  logic lclk [4] = '{default: 1'b0};

  logic presetn = 1'b0;
  logic bbrst_n = 1'b0;
  logic lrst_n [4] = '{default: 1'b0};

  string test_name = "workload";
  real   watchdog_ns = 100000.0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      lclk_period = period;
    void'($value$plusargs("test=%s", test_name));
  end

  // Each edge time is accumulated in real time, so the rounding of every
  // delay to the time precision does not build up into a period error.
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
    .scan_in       (72'h0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // ===========================================================================
  // Reporting
  // ===========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors = errors + 1;
    $display("%12.3f ns  ERROR  %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%12.3f ns  %s", $realtime, message);
  endfunction

  function automatic string sample_text(logic [29:0] sample);
    return $sformatf("phase_a %0d weight_a %0d phase_b %0d weight_b %0d",
                     sample[29:27], sample[26:15], sample[14:12], sample[11:0]);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL  %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // ===========================================================================
  // Vector files
  // ===========================================================================

  // Every line holds nine hex digits, a leading 1 and then the word, so the
  // bench finds the end of a file as the first entry without the flag.
  logic [35:0] load_buffer [EXPECT_DEPTH];

  function automatic int load_vectors(string name);
    int count = 0;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      load_buffer[i] = '0;
    $readmemh({CASES, name}, load_buffer);
    while (count < EXPECT_DEPTH && load_buffer[count][32])
      count++;
    if (count == 0)
      fail($sformatf("no vectors in %s%s", CASES, name));
    return count;
  endfunction

  // ===========================================================================
  // Baseband and feedback sources
  // ===========================================================================

  logic [32:0] source_mem [4][SOURCE_DEPTH];
  int source_length   [4] = '{default: 0};
  int source_index    [4] = '{default: 0};
  int source_accepted [4] = '{default: 0};
  bit source_on       [4] = '{default: 1'b0};
  bit source_hold     [4] = '{default: 1'b0};
  bit source_zero     [4] = '{default: 1'b0};
  bit source_restart  [4] = '{default: 1'b0};
  bit from_vector     [4] = '{default: 1'b0};
  bit beat_taken      [4] = '{default: 1'b0};

  logic [32:0] feedback_mem [SOURCE_DEPTH];
  int feedback_length  = 0;
  int feedback_index   = 0;
  int feedback_chain   = 0;
  bit feedback_on      = 1'b0;
  bit feedback_restart = 1'b0;
  bit feedback_taken   = 1'b0;
  int feedback_timing  = FEEDBACK_WITH;
  bit feedback_due     = 1'b0;

  // tready is read half a bbclk period before the edge that uses it, and
  // the bench changes its own drive half a period after that edge. This
  // keeps every handshake clear of the clock gates in front of the flops.
  always @(negedge bbclk) begin
    for (int n = 0; n < 4; n++) begin
      if (beat_taken[n]) begin
        source_accepted[n] = source_accepted[n] + 1;
        if (from_vector[n])
          source_index[n] = source_index[n] + 1;
      end
      if (source_restart[n]) begin
        source_index[n] = 0;
        source_accepted[n] = 0;
        source_restart[n] = 1'b0;
      end
      from_vector[n] = source_on[n] && !source_zero[n] && source_mem[n][source_index[n]][32];
      bb_tvalid[n] = source_on[n] && (from_vector[n] || source_hold[n] || source_zero[n]);
      bb_tdata[n] = from_vector[n] ? source_mem[n][source_index[n]][31:0] : 32'h0;
      beat_taken[n] = bb_tvalid[n] && bb_tready[n];
    end

    // feedback beats travel with the accepted beats of their chain
    if (feedback_taken)
      feedback_index = feedback_index + 1;
    if (feedback_restart) begin
      feedback_index = 0;
      feedback_restart = 1'b0;
    end
    // A late stream holds the capture's last feedback beat until its
    // reference beat has been taken, and an early one sends a beat in every
    // cycle until the capture is full
    case (feedback_timing)
      FEEDBACK_LATE:  feedback_due = feedback_index == CAPTURE_LENGTH - 1 ?
                                     source_accepted[feedback_chain] >= CAPTURE_LENGTH : beat_taken[feedback_chain];
      FEEDBACK_AHEAD: feedback_due = beat_taken[feedback_chain] ||
                                     (feedback_index > 0 && feedback_index < CAPTURE_LENGTH);
      default:        feedback_due = beat_taken[feedback_chain];
    endcase
    fbin_tvalid = feedback_on && feedback_mem[feedback_index][32] && feedback_due;
    fbin_tdata = fbin_tvalid ? feedback_mem[feedback_index][31:0] : 32'h0;
    feedback_taken = fbin_tvalid && fbin_tready;
  end

  task automatic source_load(int lane, string name, bit hold);
    int count = load_vectors({name, ".beats.hex"});
    if (count >= SOURCE_DEPTH)
      fail($sformatf("%s holds more beats than the source", name));
    for (int i = 0; i < SOURCE_DEPTH; i++)
      source_mem[lane][i] = (i < count && i < SOURCE_DEPTH - 1) ? load_buffer[i][32:0] : '0;
    source_length[lane] = count;
    source_hold[lane] = hold;
    source_zero[lane] = 1'b0;
    source_restart[lane] = 1'b1;
    source_on[lane] = 1'b1;
  endtask

  task automatic source_stop(int lane);
    source_on[lane] = 1'b0;
  endtask

  task automatic feedback_load(int chain, string name);
    int count = load_vectors({name, ".beats.hex"});
    for (int i = 0; i < SOURCE_DEPTH; i++)
      feedback_mem[i] = (i < count && i < SOURCE_DEPTH - 1) ? load_buffer[i][32:0] : '0;
    feedback_length = count;
    feedback_chain = chain;
    feedback_restart = 1'b1;
    feedback_on = 1'b1;
  endtask

  // ===========================================================================
  // RF-DAC checkers
  // ===========================================================================

  logic [29:0] expect_mem [4][EXPECT_DEPTH];
  int      check_mode    [4] = '{default: CHECK_OFF};
  string   check_name    [4];
  bit      check_locked  [4] = '{default: 1'b0};
  int      check_first   [4] = '{default: 0};
  int      check_index   [4] = '{default: 0};
  int      check_length  [4] = '{default: 0};
  int      check_seen    [4] = '{default: 0};
  bit      check_failed  [4] = '{default: 1'b0};
  longint  lane_sample   [4] = '{default: 0};
  longint  lock_sample   [4] = '{default: 0};
  int      window_count  [4] = '{default: 0};
  realtime lock_time     [4] = '{default: 0.0};
  realtime end_time      [4] = '{default: 0.0};

  function automatic void check_sample(int lane, logic [29:0] seen);
    bit weighted = seen[26:15] != 12'd0 || seen[11:0] != 12'd0;
    logic [29:0] expected;
    if (check_mode[lane] == CHECK_IDLE) begin
      check_seen[lane] = check_seen[lane] + 1;
      if (seen !== 30'h0000_1000) begin
        fail($sformatf("lane %0d: idle lane shows %s", lane, sample_text(seen)));
        check_failed[lane] = 1'b1;
        check_mode[lane] = CHECK_OFF;
      end
      return;
    end
    if (check_mode[lane] == CHECK_ZERO) begin
      check_seen[lane] = check_seen[lane] + 1;
      if (weighted) begin
        fail($sformatf("lane %0d: weight while the lane must be quiet, %s",
                       lane, sample_text(seen)));
        check_failed[lane] = 1'b1;
        check_mode[lane] = CHECK_OFF;
      end
      return;
    end
    if (check_mode[lane] != CHECK_MATCH)
      return;

    // alignment on the first weighted sample of the stream
    if (!check_locked[lane]) begin
      if (!weighted)
        return;
      check_locked[lane] = 1'b1;
      check_index[lane] = check_first[lane];
      lock_sample[lane] = lane_sample[lane];
      lock_time[lane] = $realtime;
    end
    if (check_index[lane] >= check_length[lane])
      return;

    expected = expect_mem[lane][check_index[lane]];
    if (seen !== expected) begin
      fail($sformatf("lane %0d, %s sample %0d: expected %s, seen %s", lane, check_name[lane],
                     check_index[lane], sample_text(expected), sample_text(seen)));
      check_failed[lane] = 1'b1;
      check_mode[lane] = CHECK_OFF;
      return;
    end
    if (lane_sample[lane] - lock_sample[lane] < longint'(2 * WINDOW_CYCLES))
      window_count[lane] = window_count[lane] + 1;
    check_index[lane] = check_index[lane] + 1;
    check_seen[lane] = check_seen[lane] + 1;
    if (check_index[lane] == check_length[lane])
      end_time[lane] = $realtime;
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_check
    always @(negedge lclk[n])
      for (int s = 0; s < 2; s++) begin
        check_sample(n, {dac_phase_a[n][3*s +: 3], dac_weight_a[n][12*s +: 12],
                         dac_phase_b[n][3*s +: 3], dac_weight_b[n][12*s +: 12]});
        lane_sample[n] = lane_sample[n] + 1;
      end
  end

  task automatic check_match(int lane, string name);
    int count = load_vectors(name);
    int first = 0;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_mem[lane][i] = load_buffer[i][29:0];
    while (first < count && expect_mem[lane][first][26:15] == 0 && expect_mem[lane][first][11:0] == 0)
      first++;
    if (first == count)
      fail($sformatf("%s has no weighted sample", name));
    check_name[lane] = name;
    check_first[lane] = first;
    check_length[lane] = count;
    check_index[lane] = first;
    check_seen[lane] = 0;
    check_locked[lane] = 1'b0;
    check_failed[lane] = 1'b0;
    window_count[lane] = 0;
    check_mode[lane] = CHECK_MATCH;
  endtask

  task automatic check_zero(int lane);
    check_name[lane] = "quiet";
    check_seen[lane] = 0;
    check_failed[lane] = 1'b0;
    check_mode[lane] = CHECK_ZERO;
  endtask

  // Idle and reset show phase 0 on group A and phase 1 on group B
  task automatic check_idle(int lane);
    check_name[lane] = "idle";
    check_seen[lane] = 0;
    check_failed[lane] = 1'b0;
    check_mode[lane] = CHECK_IDLE;
  endtask

  // End a stream check early, as a reset or a disable cuts it off
  task automatic check_stop(int lane, int least);
    if (check_mode[lane] == CHECK_MATCH && !check_failed[lane]) begin
      if (!check_locked[lane])
        fail($sformatf("lane %0d: %s never started", lane, check_name[lane]));
      else if (check_index[lane] < least)
        fail($sformatf("lane %0d: %s stopped at sample %0d, %0d needed",
                       lane, check_name[lane], check_index[lane], least));
    end
    check_mode[lane] = CHECK_OFF;
  endtask

  function automatic bit check_complete(int lane);
    return check_failed[lane] || check_mode[lane] != CHECK_MATCH ||
           (check_locked[lane] && check_index[lane] >= check_length[lane]);
  endfunction

  task automatic wait_checks(logic [3:0] lanes, real limit_ns);
    realtime start = $realtime;
    bit complete = 1'b0;
    while (!complete) begin
      complete = 1'b1;
      for (int n = 0; n < 4; n++)
        if (lanes[n] && !check_complete(n))
          complete = 1'b0;
      if (!complete && $realtime - start > limit_ns) begin
        for (int n = 0; n < 4; n++)
          if (lanes[n] && !check_complete(n))
            fail($sformatf("lane %0d: %s at sample %0d of %0d after %0.0f ns (%s)", n,
                           check_name[n], check_index[n], check_length[n], limit_ns,
                           check_locked[n] ? "running" : "no weighted sample yet"));
        return;
      end
      #20;
    end
  endtask

  // ===========================================================================
  // tready during resets
  // ===========================================================================

  bit      quiet_expected [4] = '{default: 1'b0};
  realtime quiet_reported [4] = '{default: -1.0};

  always @(negedge bbclk)
    for (int n = 0; n < 4; n++)
      if (quiet_expected[n] && bb_tready[n] && quiet_reported[n] < 0) begin
        fail($sformatf("bbin%0d_tready high while a side of lane %0d is in reset", n, n));
        quiet_reported[n] = $realtime;
      end

  // ===========================================================================
  // APB master
  // ===========================================================================

  // Starts at once, so a caller can place the setup phase on the first
  // pclk edge after any event. pready is sampled mid-cycle.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit complete,
                            input int limit);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    @(negedge pclk);
    penable = 1'b1;
    complete = 1'b0;
    error = 1'b0;
    read_data = '0;
    for (int cycle = 0; cycle < limit && !complete; cycle++) begin
      #1;
      if (pready) begin
        complete = 1'b1;
        error = pslverr;
        read_data = prdata;
      end
      else begin
        @(negedge pclk);
      end
    end
    if (complete)
      @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit complete;
    @(negedge pclk);
    apb_access(1'b1, address, data, unused, error, complete, 200);
    if (!complete)
      fail($sformatf("APB write of 0x%03h never completed", address));
    else if (error)
      fail($sformatf("APB write of 0x%03h ended with pslverr", address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit complete;
    @(negedge pclk);
    apb_access(1'b0, address, '0, data, error, complete, 200);
    if (!complete)
      fail($sformatf("APB read of 0x%03h never completed", address));
    else if (error)
      fail($sformatf("APB read of 0x%03h ended with pslverr", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, value, mask));
  endtask

  task automatic poll_status(logic [31:0] mask, logic [31:0] value, real limit_ns, string what);
    realtime start = $realtime;
    logic [31:0] data;
    forever begin
      apb_read(STATUS, data);
      if ((data & mask) == (value & mask))
        return;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: STATUS 0x%08h after %0.0f ns, expected 0x%08h under mask 0x%08h",
                       what, data, limit_ns, value, mask));
        return;
      end
    end
  endtask

  // apb_irq is a register output, so it may follow IRQ_STATUS a cycle late
  task automatic expect_irq(logic value, string what);
    repeat (2)
      @(posedge pclk);
    #1;
    if (irq !== value)
      fail($sformatf("apb_irq %0b %s", irq, what));
  endtask

  task automatic wait_irq(real limit_ns, string what);
    realtime start = $realtime;
    while (irq !== 1'b1) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: no interrupt after %0.0f ns", what, limit_ns));
        return;
      end
      @(negedge pclk);
    end
  endtask

  task automatic wait_tready(int lane, real limit_ns);
    realtime start = $realtime;
    while (!bb_tready[lane]) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("bbin%0d_tready still low after %0.0f ns", lane, limit_ns));
        return;
      end
      @(negedge bbclk);
    end
  endtask

  // ===========================================================================
  // Common steps
  // ===========================================================================

  task automatic power_on();
    #100;
    @(negedge pclk);
    presetn = 1'b1;
    #3.1;
    bbrst_n = 1'b1;
    for (int n = 0; n < 4; n++) begin
      #0.7;
      lrst_n[n] = 1'b1;
    end
    poll_status(SETTLED, '0, 5000.0, "start-up");
    apb_expect(ID, '1, ID_VALUE, "ID");
  endtask

  task automatic lane_ready(logic [3:0] lanes);
    for (int n = 0; n < 4; n++)
      if (lanes[n])
        wait_tready(n, 2000.0);
  endtask

  // Streams of a lane according to a LANE_CTRL value read back
  int short_next = 0;

  task automatic lanes_follow(logic [31:0] control, real limit_ns);
    logic [3:0] matched = '0;
    for (int n = 0; n < 4; n++) begin
      bit enable = control[n];
      bit mute = control[4 + n];
      bit conj = control[8 + n];
      string name = $sformatf("short%02d", short_next % 8);
      if (enable) begin
        short_next++;
        source_load(n, name, 1'b1);
        if (mute) begin
          check_zero(n);
        end
        else begin
          check_match(n, {name, conj ? ".c1.hex" : ".c0.hex"});
          matched[n] = 1'b1;
        end
      end
      else begin
        source_stop(n);
        check_zero(n);
      end
    end
    poll_status(LANE_IDLE | LANE_LIVE, {4'h0, control[3:0], 12'h0, ~control[3:0], 8'h0},
                limit_ns, $sformatf("lanes after LANE_CTRL 0x%08h", control));
    wait_checks(matched, limit_ns);
  endtask

  task automatic readback_control(logic [31:0] expected, output logic [31:0] control);
    apb_read(LANE_CTRL, control);
    if (control !== expected)
      fail($sformatf("LANE_CTRL reads 0x%08h, 0x%08h expected", control, expected));
  endtask

  // Feed zero beats for a few transfers before a reset in mid-traffic, so
  // that the register slice holds no beat of the stream when it starts.
  task automatic zero_before_reset(logic [3:0] lanes);
    int start [4];
    bit pending = 1'b1;
    for (int n = 0; n < 4; n++) begin
      start[n] = source_accepted[n];
      if (lanes[n])
        source_zero[n] = 1'b1;
    end
    while (pending) begin
      @(negedge bbclk);
      pending = 1'b0;
      for (int n = 0; n < 4; n++)
        if (lanes[n] && source_accepted[n] < start[n] + 4)
          pending = 1'b1;
    end
  endtask

  // ===========================================================================
  // Workload
  // ===========================================================================

  task automatic test_workload();
    int figure = 2000;
    realtime from_ns = 0.0;
    realtime to_ns = 1.0e9;
    power_on();
    apb_write(IRQ_ENABLE, 32'h0000_00F0);
    apb_write(LANE_CTRL, 32'h0000_840F);
    for (int n = 0; n < 4; n++)
      source_load(n, $sformatf("workload%0d", n), 1'b1);
    for (int n = 0; n < 4; n++)
      check_match(n, $sformatf("workload%0d.%s", n, n == 2 ? "c1.hex" : "c0.hex"));

    #1500;
    apb_expect(STATUS, LANE_LIVE | LANE_IDLE | BUSY, LANE_LIVE, "all lanes live");
    wait_checks(4'hF, 20000.0);
    apb_expect(IRQ_STATUS, '1, '0, "no underflow in sustained traffic");
    if (irq !== 1'b0)
      fail("apb_irq asserted without an enabled event");

    for (int n = 0; n < 4; n++) begin
      int rate = window_count[n] * 1000 / WINDOW_CYCLES;
      if (!check_locked[n] || check_length[n] - check_first[n] < 2 * WINDOW_CYCLES)
        rate = 0;
      note($sformatf("lane %0d: %0d samples matched, %0d in %0d lclk cycles from the first",
                     n, check_seen[n], window_count[n], WINDOW_CYCLES));
      if (rate < figure)
        figure = rate;
      if (lock_time[n] > from_ns)
        from_ns = lock_time[n];
      if (end_time[n] < to_ns)
        to_ns = end_time[n];
    end
    $display("FIGURE dac_samples_per_kcycle %0d", figure);
    $display("FIGURE load_from_ns %0d", longint'(from_ns));
    $display("FIGURE load_to_ns %0d", longint'(to_ns));
  endtask

  // ===========================================================================
  // Idle
  // ===========================================================================

  task automatic test_idle();
    realtime from_ns;
    power_on();
    for (int n = 0; n < 4; n++)
      check_zero(n);
    poll_status(LANE_IDLE | LANE_LIVE | BUSY, LANE_IDLE, 3000.0, "all lanes idle");
    for (int n = 0; n < 4; n++)
      check_idle(n);

    from_ns = $realtime;
    #1500;
    apb_expect(STATUS, '1, LANE_IDLE, "still idle");
    apb_expect(IRQ_STATUS, '1, '0, "no event while idle");
    $display("FIGURE idle_from_ns %0d", longint'(from_ns));
    $display("FIGURE idle_to_ns %0d", longint'($realtime));

    // lclk reset of an idle lane
    #0.3;
    lrst_n[1] = 1'b0;
    #40;
    apb_expect(STATUS, LANE_RESET, 32'h20, "lane 1 lclk reset while idle");
    lrst_n[1] = 1'b1;
    poll_status(SETTLED | LANE_IDLE, LANE_IDLE, 3000.0, "lane 1 idle again after its reset");
    apb_expect(IRQ_STATUS, '1, '0, "no event from the lclk reset of an idle lane");

    for (int n = 0; n < 4; n++)
      if (check_mode[n] == CHECK_IDLE)
        note($sformatf("lane %0d: %0d idle samples, all at zero weight on phases 0 and 1",
                       n, check_seen[n]));
  endtask

  // ===========================================================================
  // Adaptation
  // ===========================================================================

  logic [31:0] adapt_words [256];

  task automatic test_adapt();
    int count;
    int chain;
    int other;
    int reads;
    int captures;
    int at;
    logic [31:0] control;
    logic [31:0] data;
    logic [2:0] state;
    realtime start;

    count = load_vectors("adapt.expect.hex");
    for (int i = 0; i < 256; i++)
      adapt_words[i] = load_buffer[i][31:0];
    chain = int'(adapt_words[0][1:0]);
    other = (chain + 1) % 4;
    control = adapt_words[1];

    power_on();
    apb_write(IRQ_ENABLE, IRQ_DONE | IRQ_ABORT | IRQ_NO_SIGNAL);
    apb_write(ADAPT_CFG, adapt_words[0]);
    apb_write(LANE_CTRL, control);
    apb_expect(ADAPT_CFG, '1, adapt_words[0], "ADAPT_CFG readback");
    lane_ready(4'(1 << chain));

    // capture from the first accepted beat after the start
    apb_write(ADAPT_CMD, 32'h1);
    poll_status(BUSY | STATE, BUSY | 32'h4, 200.0, "capture waiting for its first beat");

    // requests while the run waits for its first beat
    access_in_reset("CAP_DATA read while busy", 1'b0, CAP_DATA, '0, 1'b1, '0, '0);
    access_in_reset("TBL_GAIN_I read while busy", 1'b0, TBL_GAIN_I, '0, 1'b1, '0, '0);
    access_in_reset("start while busy", 1'b1, ADAPT_CMD, 32'h1, 1'b0, '0, '0);
    apb_expect(ALIGN, '1, '0, "ALIGN before the run's alignment");
    apb_expect(LOOP_GAIN, '1, LOOP_GAIN_RESET, "LOOP_GAIN before the run's loop gain");
    apb_write(ADAPT_CFG, adapt_words[0] ^ 32'h0000_2391);
    apb_expect(STATUS, BUSY | STATE, BUSY | 32'h4, "one run after a second start");

    source_load(chain, "adapt_ref", 1'b1);
    feedback_load(chain, "adapt_fb");
    check_match(chain, "adapt_ref.c0.hex");

    // the table update then goes to an idle lane
    while (check_index[chain] < 12 * (source_length[chain] + 4) && !check_failed[chain])
      #10;
    apb_write(LANE_CTRL, control & ~32'hF);
    check_stop(chain, 12 * 1024);
    source_stop(chain);
    feedback_on = 1'b0;
    poll_status(LANE_IDLE, LANE_IDLE, 3000.0, "adapted lane idle");
    check_zero(chain);

    // alignment, loop gain, LMS and the table update follow in order, and
    // the update starts on an idle lane
    state = 3'd2;
    start = $realtime;
    forever begin
      apb_read(STATUS, data);
      if (!data[0])
        break;
      if (data[3:1] != state) begin
        note($sformatf("engine state %0d, lane %0d idle %0b", data[3:1], chain, data[8 + chain]));
        if (data[3:1] < state || data[3:1] > 3'd6)
          fail($sformatf("engine state %0d after state %0d", data[3:1], state));
        if (data[3:1] == 3'd6 && !data[8 + chain])
          fail($sformatf("table update started with lane %0d awake", chain));
        state = data[3:1];
      end
      if ($realtime - start > 80000.0) begin
        fail("adaptation run still busy after 80000 ns");
        break;
      end
    end
    if (state != 3'd6)
      fail($sformatf("adaptation run ended in engine state %0d", state));
    wait_irq(200.0, "adaptation run");
    poll_status(BUSY | STATE, '0, 200.0, "engine idle after done");
    apb_expect(IRQ_STATUS, '1, IRQ_DONE, "done alone");

    apb_expect(ADAPT_CFG, '1, adapt_words[0] ^ 32'h0000_2391, "ADAPT_CFG written during the run");
    apb_expect(ALIGN, '1, adapt_words[2], "ALIGN");
    apb_expect(LOOP_GAIN, '1, adapt_words[3], "LOOP_GAIN");

    reads = int'(adapt_words[4]);
    at = 5;
    for (int r = 0; r < reads; r++) begin
      apb_write(TBL_ADDR, adapt_words[at]);
      apb_expect(TBL_GAIN_I, '1, adapt_words[at + 1], $sformatf("TBL_GAIN_I at 0x%03h", adapt_words[at]));
      apb_expect(TBL_GAIN_Q, '1, adapt_words[at + 2], $sformatf("TBL_GAIN_Q at 0x%03h", adapt_words[at]));
      at += 3;
    end

    captures = int'(adapt_words[at]);
    at++;
    for (int r = 0; r < captures; r++) begin
      apb_write(CAP_ADDR, adapt_words[at]);
      apb_expect(CAP_DATA, '1, adapt_words[at + 1], $sformatf("CAP_DATA at 0x%03h", adapt_words[at]));
      at += 2;
    end
    if (at != count)
      fail($sformatf("adapt.expect.hex holds %0d words, %0d read", count, at));

    apb_write(IRQ_STATUS, IRQ_DONE);
    apb_expect(IRQ_STATUS, '1, '0, "done cleared");
    expect_irq(1'b0, "after the clear of done");

    // the adapted chain through its new table, a neighbour through unity
    apb_write(LANE_CTRL, control | (1 << other));
    source_load(chain, "adapt_after", 1'b1);
    check_match(chain, "adapt_after.a0.hex");
    source_load(other, "short00", 1'b1);
    check_match(other, "short00.c0.hex");
    wait_checks(4'((1 << chain) | (1 << other)), 5000.0);
  endtask

  // ===========================================================================
  // Adaptation to a large gain
  // ===========================================================================

  // The first run's last feedback beat trails its reference beat and the
  // second run's feedback runs ahead, so each capture ends on the other
  // stream. The third run has no feedback signal and follows a run whose loop
  // gain is not unity.
  int gain_timing [3] = '{FEEDBACK_LATE, FEEDBACK_AHEAD, FEEDBACK_WITH};

  task automatic test_adapt_gain();
    int total;
    int count;
    int runs;
    int at;
    int chain;
    logic [31:0] data;

    total = load_vectors("gain.expect.hex");
    for (int i = 0; i < 256; i++)
      adapt_words[i] = load_buffer[i][31:0];

    power_on();
    apb_write(IRQ_ENABLE, IRQ_DONE | IRQ_ABORT | IRQ_NO_SIGNAL);
    apb_write(LANE_CTRL, adapt_words[0]);
    lane_ready(adapt_words[0][3:0]);
    runs = int'(adapt_words[1]);
    at = 2;

    for (int run = 0; run < runs; run++) begin
      chain = int'(adapt_words[at][1:0]);
      apb_write(ADAPT_CFG, adapt_words[at]);
      apb_write(ADAPT_CMD, 32'h1);
      poll_status(BUSY | STATE, BUSY | 32'h4, 200.0, "capture waiting for its first beat");

      // Each chain's table is still unity when its run starts
      feedback_timing = gain_timing[run];
      source_load(chain, $sformatf("gain_ref%0d", adapt_words[at + 1]), 1'b1);
      feedback_load(chain, $sformatf("gain_fb%0d", run));
      check_match(chain, $sformatf("gain_ref%0d.c0.hex", adapt_words[at + 1]));

      wait_irq(80000.0, $sformatf("gain run %0d", run));
      poll_status(BUSY | STATE, '0, 200.0, "engine idle after the gain run");
      apb_expect(IRQ_STATUS, '1, adapt_words[at + 2], $sformatf("interrupts of gain run %0d", run));
      apb_write(IRQ_STATUS, '1);
      apb_expect(ALIGN, '1, adapt_words[at + 3], $sformatf("ALIGN after gain run %0d", run));
      apb_expect(LOOP_GAIN, '1, adapt_words[at + 4], $sformatf("LOOP_GAIN after gain run %0d", run));
      at += 5;

      count = int'(adapt_words[at]);
      at++;
      for (int r = 0; r < count; r++) begin
        apb_write(TBL_ADDR, adapt_words[at]);
        apb_expect(TBL_GAIN_I, '1, adapt_words[at + 1], $sformatf("TBL_GAIN_I at 0x%03h", adapt_words[at]));
        apb_expect(TBL_GAIN_Q, '1, adapt_words[at + 2], $sformatf("TBL_GAIN_Q at 0x%03h", adapt_words[at]));
        at += 3;
      end
      count = int'(adapt_words[at]);
      at++;
      for (int r = 0; r < count; r++) begin
        apb_write(CAP_ADDR, adapt_words[at]);
        apb_expect(CAP_DATA, '1, adapt_words[at + 1], $sformatf("CAP_DATA at 0x%03h", adapt_words[at]));
        at += 2;
      end
    end
    feedback_timing = FEEDBACK_WITH;
    if (at != total)
      fail($sformatf("gain.expect.hex holds %0d words, %0d read", total, at));

    // Held beats drive the scaled weight past its limit through the new table
    source_load(3, "gain_after", 1'b1);
    check_match(3, "gain_after.a3.hex");
    wait_checks(4'b1000, 5000.0);
    apb_read(IRQ_STATUS, data);
    if (data !== '0)
      fail($sformatf("IRQ_STATUS 0x%08h after the gain runs", data));
  endtask

  // ===========================================================================
  // Captures cut short
  // ===========================================================================

  task automatic test_capture_abort();
    logic [31:0] data;
    power_on();
    apb_write(IRQ_ENABLE, IRQ_ABORT);
    apb_write(LANE_CTRL, 32'h0000_400A);
    apb_write(ADAPT_CFG, 32'h0000_0061);
    lane_ready(4'b1010);

    // feedback stops after its file, the reference goes on
    apb_write(ADAPT_CMD, 32'h1);
    source_load(1, "abort1", 1'b1);
    feedback_load(1, "abort_fb1");
    check_match(1, "abort1.c0.hex");
    while (feedback_index < feedback_length)
      #2;
    apb_expect(STATUS, BUSY | STATE, BUSY | 32'h4, "capture running when the feedback stops");
    wait_irq(2000.0, "abort on a stopped feedback stream");
    poll_status(BUSY | STATE, '0, 200.0, "engine idle after the abort");
    apb_expect(IRQ_STATUS, '1, IRQ_ABORT, "abort alone");
    apb_write(IRQ_STATUS, IRQ_ABORT);
    expect_irq(1'b0, "after the clear of abort");
    apb_expect(ALIGN, '1, '0, "ALIGN after an abort");
    apb_expect(LOOP_GAIN, '1, LOOP_GAIN_RESET, "LOOP_GAIN after an abort");
    wait_checks(4'b0010, 5000.0);

    // reference stops and lane 3 underflows
    apb_write(ADAPT_CFG, 32'h0000_0063);
    apb_write(ADAPT_CMD, 32'h1);
    source_load(3, "abort3", 1'b0);
    feedback_load(3, "abort_fb3");
    check_match(3, "abort3.c0.hex");
    while (source_index[3] < source_length[3])
      #2;
    apb_expect(STATUS, BUSY | STATE, BUSY | 32'h4, "capture running when the reference stops");
    wait_irq(2000.0, "abort on an underflow");
    poll_status(BUSY | STATE, '0, 200.0, "engine idle after the abort");
    apb_expect(IRQ_STATUS, '1, IRQ_ABORT | 32'h80, "abort and the underflow of lane 3");
    apb_write(IRQ_STATUS, '1);
    apb_expect(ALIGN, '1, '0, "ALIGN after an abort");
    apb_expect(LOOP_GAIN, '1, LOOP_GAIN_RESET, "LOOP_GAIN after an abort");
    wait_checks(4'b1000, 5000.0);

    // accumulators and tables as the fill left them
    for (int chain = 1; chain < 4; chain += 2)
      for (int address = 0; address < 128; address += 45) begin
        apb_write(TBL_ADDR, (chain << 8) | address);
        apb_expect(TBL_GAIN_I, '1, UNITY_GAIN_I, $sformatf("TBL_GAIN_I chain %0d after aborts", chain));
        apb_expect(TBL_GAIN_Q, '1, '0, $sformatf("TBL_GAIN_Q chain %0d after aborts", chain));
      end
    apb_write(LANE_CTRL, 32'h0000_4000);
    source_stop(1);
    poll_status(LANE_IDLE, LANE_IDLE, 3000.0, "lanes idle");
    apb_write(LANE_CTRL, 32'h0000_400A);
    source_load(1, "short01", 1'b1);
    check_match(1, "short01.c0.hex");
    source_load(3, "short02", 1'b1);
    check_match(3, "short02.c0.hex");
    wait_checks(4'b1010, 5000.0);
    apb_read(STATUS, data);
    if (data[0])
      fail("busy after the aborts");
  endtask

  // ===========================================================================
  // APB accesses and configuration around each reset
  // ===========================================================================

  // Starts at once, so that the setup phase falls on the next pclk edge
  task automatic access_check(string what, bit write, logic [11:0] address, logic [31:0] data,
                              bit must_fail, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] read_data;
    bit error;
    bit complete;
    apb_access(write, address, data, read_data, error, complete, 200);
    if (!complete)
      fail($sformatf("%s: access to 0x%03h never completed", what, address));
    else if (must_fail && !error)
      fail($sformatf("%s: access to 0x%03h completed without pslverr", what, address));
    else if (!must_fail && error)
      fail($sformatf("%s: access to 0x%03h ended with pslverr", what, address));
    else if (!error && !write && (read_data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, 0x%08h expected under mask 0x%08h", what, address,
                     read_data, expected, mask));
  endtask

  task automatic access_in_reset(string what, bit write, logic [11:0] address, logic [31:0] data,
                                 bit must_fail, logic [31:0] mask, logic [31:0] expected);
    @(negedge pclk);
    access_check(what, write, address, data, must_fail, mask, expected);
  endtask

  localparam int PCLK_DOMAIN  = 0;
  localparam int BBCLK_DOMAIN = 1;
  localparam int LCLK_DOMAIN  = 2;

  task automatic set_reset(int domain, logic value);
    case (domain)
      PCLK_DOMAIN:  presetn = value;
      BBCLK_DOMAIN: bbrst_n = value;
      default:      lrst_n[domain - LCLK_DOMAIN] = value;
    endcase
  endtask

  // The reset is raised 2 ns after the setup edge, while the access waits
  task automatic access_in_flight(string what, logic [11:0] address, bit must_fail,
                                  logic [31:0] expected, int domain, real width_ns);
    logic [31:0] read_data;
    bit error;
    bit complete;
    @(negedge pclk);
    fork
      apb_access(1'b0, address, '0, read_data, error, complete, 200);
      begin
        @(posedge pclk);
        #2;
        set_reset(domain, 1'b0);
        if (width_ns > 0.0) begin
          #(width_ns);
          set_reset(domain, 1'b1);
        end
      end
    join
    if (!complete)
      fail($sformatf("%s: access to 0x%03h never completed", what, address));
    else if (must_fail && !error)
      fail($sformatf("%s: access to 0x%03h completed without pslverr", what, address));
    else if (!must_fail && error)
      fail($sformatf("%s: access to 0x%03h ended with pslverr", what, address));
    else if (!error && read_data !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, 0x%08h expected", what, address, read_data, expected));
  endtask

  task automatic lanes_hold_zero();
    for (int n = 0; n < 4; n++)
      if (check_mode[n] == CHECK_MATCH)
        check_stop(n, 0);
  endtask

  task automatic register_map();
    logic [11:0] address [7] = '{LANE_CTRL, ADAPT_CFG, IRQ_ENABLE, CAP_ADDR, TBL_ADDR, 12'h038, 12'hFFC};
    logic [31:0] fields [7] = '{32'h0000_FFFF, 32'h0000_FFF3, 32'h0000_00F7, 32'h0000_07FF,
                                 32'h0000_037F, 32'h0, 32'h0};
    for (int r = 0; r < 7; r++) begin
      apb_write(address[r], '1);
      apb_expect(address[r], '1, fields[r], $sformatf("ones written to 0x%03h", address[r]));
    end
    apb_write(ADAPT_CFG, 32'h0000_FA51);
    apb_expect(ADAPT_CFG, '1, 32'h0000_FA51, "lag_min above 240 reads back as written");
    apb_expect(ADAPT_CMD, '1, '0, "ADAPT_CMD reads 0");
    apb_write(IRQ_STATUS, '1);
    apb_expect(IRQ_STATUS, '1, '0, "IRQ_STATUS after a clear of every bit");
    for (int r = 0; r < 5; r++)
      apb_write(address[r], '0);
    apb_expect(ID, '1, ID_VALUE, "ID");
  endtask

  // Parts of a run, from +part= as a comma-separated list
  function automatic bit part_list(ref string parts [$]);
    string text;
    int    first = 0;
    if (!$value$plusargs("part=%s", text))
      return 1'b0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        parts.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
    end
    return 1'b1;
  endfunction

  // Every reset low and every stream and check stopped, as at time zero, so
  // that the next part starts from power-up
  task automatic restart();
    for (int n = 0; n < 4; n++) begin
      source_stop(n);
      check_mode[n] = CHECK_OFF;
      lrst_n[n] = 1'b0;
    end
    feedback_on = 1'b0;
    presetn = 1'b0;
    bbrst_n = 1'b0;
    #200;
  endtask

  task automatic test_apb_resets();
    logic [31:0] control;
    logic [31:0] readback;
    logic [31:0] toggle [4] = '{32'h100, 32'h20, 32'h4, 32'h8};
    string parts [$];

    // +part= runs reset boundary cases in the order given, and a last part
    // "sequence" goes on to the sequence below
    if (part_list(parts)) begin
      foreach (parts[index]) begin
        if (index > 0)
          restart();
        note($sformatf("part %s", parts[index]));
        case (parts[index])
          "sequence":     if (index != parts.size() - 1) fail("part sequence must come last");
          "start_cut":    test_start_cut();
          "bbrst_glitch": test_bbrst_glitch();
          default:        fail($sformatf("unknown part %s of test apb_resets", parts[index]));
        endcase
      end
      if (parts[parts.size() - 1] != "sequence")
        return;
    end

    power_on();
    register_map();
    control = 32'h0000_442F;
    apb_write(LANE_CTRL, control);
    readback_control(control, readback);
    lanes_follow(readback, 3000.0);

    // pclk domain
    lanes_hold_zero();
    access_in_flight("read in flight at presetn", ALIGN, 1'b1, '0, PCLK_DOMAIN, 0.0);
    for (int n = 0; n < 4; n++) begin
      source_stop(n);
      check_zero(n);
    end
    access_in_reset("write during presetn", 1'b1, LANE_CTRL, 32'h0000_000F, 1'b1, '0, '0);
    access_in_reset("read during presetn", 1'b0, ID, '0, 1'b1, '0, '0);
    @(negedge pclk);
    #1.7;
    presetn = 1'b1;
    access_check("read in the first cycle after presetn", 1'b0, LANE_CTRL, '0, 1'b1, '0, '0);
    poll_status(SETTLED, '0, 3000.0, "settled after presetn");
    apb_expect(LANE_CTRL, '1, LANE_CTRL_RESET, "LANE_CTRL after presetn");
    apb_expect(ADAPT_CFG, '1, ADAPT_CFG_RESET, "ADAPT_CFG after presetn");
    apb_expect(IRQ_ENABLE, '1, '0, "IRQ_ENABLE after presetn");
    lanes_follow(LANE_CTRL_RESET, 3000.0);

    // bbclk domain
    control = 32'h0000_381B;
    apb_write(LANE_CTRL, control);
    readback_control(control, readback);
    lanes_follow(readback, 3000.0);
    lanes_hold_zero();
    access_in_flight("read in flight at bbrst_n", LOOP_GAIN, 1'b1, '0, BBCLK_DOMAIN, 0.0);
    control = 32'h0000_5427;
    access_in_reset("LANE_CTRL write during bbrst_n", 1'b1, LANE_CTRL, control, 1'b0, '0, '0);
    access_in_reset("STATUS read during bbrst_n", 1'b0, STATUS, '0, 1'b0, BB_RESET, BB_RESET);
    access_in_reset("ALIGN read during bbrst_n", 1'b0, ALIGN, '0, 1'b1, '0, '0);
    access_in_reset("ADAPT_CMD write during bbrst_n", 1'b1, ADAPT_CMD, 32'h1, 1'b1, '0, '0);
    access_in_reset("TBL_GAIN_I read during bbrst_n", 1'b0, TBL_GAIN_I, '0, 1'b1, '0, '0);
    #3.3;
    bbrst_n = 1'b1;
    access_check("read in the first cycle after bbrst_n", 1'b0, LOOP_GAIN, '0, 1'b1, '0, '0);
    poll_status(SETTLED, '0, 3000.0, "settled after bbrst_n");
    apb_expect(IRQ_STATUS, IRQ_DONE | IRQ_ABORT, '0, "no run from a failed ADAPT_CMD");
    readback_control(control, readback);
    lanes_follow(readback, 3000.0);

    // a pulse of two bbclk cycles, between two pclk edges
    lanes_hold_zero();
    access_in_flight("read across a short bbrst_n pulse", ALIGN, 1'b1, '0, BBCLK_DOMAIN,
                     2.0 * bbclk_period);
    poll_status(SETTLED, '0, 3000.0, "settled after the short pulse");
    readback_control(control, readback);
    lanes_follow(readback, 3000.0);

    // each lclk domain, with one field of its own lane changed in the reset
    for (int n = 0; n < 4; n++) begin
      apb_write(TBL_ADDR, (n << 8) | 17);
      lanes_hold_zero();
      access_in_flight($sformatf("read in flight at lrst%0d_n", n), TBL_GAIN_I, 1'b0, UNITY_GAIN_I,
                       LCLK_DOMAIN + n, 0.0);
      control = control ^ toggle[n];
      access_in_reset($sformatf("LANE_CTRL write during lrst%0d_n", n), 1'b1, LANE_CTRL, control,
                      1'b0, '0, '0);
      access_in_reset($sformatf("TBL_GAIN_Q read during lrst%0d_n", n), 1'b0, TBL_GAIN_Q, '0,
                      1'b0, '1, '0);
      access_in_reset($sformatf("STATUS read during lrst%0d_n", n), 1'b0, STATUS, '0,
                      1'b0, LANE_RESET, 32'h10 << n);
      #4.1;
      lrst_n[n] = 1'b1;
      access_check($sformatf("read in the first cycle after lrst%0d_n", n), 1'b0, LANE_CTRL, '0,
                   1'b0, '1, control);
      poll_status(SETTLED, '0, 3000.0, $sformatf("settled after lrst%0d_n", n));
      readback_control(control, readback);
      lanes_follow(readback, 3000.0);
    end
  endtask

  // ===========================================================================
  // Reset boundaries of the APB bridge
  // ===========================================================================

  // A start of chain 2 cut by presetn at each cycle of its access phase, with
  // one to three cycles of reset. Chain 2 offers no beat and the replay after
  // the reset disables every lane, so a run that started waits in state 2
  // until a bbclk reset ends it (Ports and Registers, section 4.4). An OKAY
  // start must show that run, and one that ended with pslverr must show none,
  // then or later (section 5.1).
  task automatic test_start_cut();
    logic [31:0] unused;
    logic [31:0] data;
    bit          error;
    bit          complete;
    int          width;
    realtime     setup_time;
    realtime     answer_time;
    string       what;

    power_on();
    for (int cycle = 1; cycle <= 14; cycle++) begin
      width = 1 + cycle % 3;
      what = $sformatf("start cut at access cycle %0d by %0d cycles of presetn", cycle, width);
      apb_write(ADAPT_CFG, ADAPT_CFG_RESET | 32'h2);
      @(negedge pclk);
      fork
        begin
          apb_access(1'b1, ADAPT_CMD, 32'h1, unused, error, complete, 200);
          answer_time = $realtime - 1.0;
        end
        begin
          @(posedge pclk);
          setup_time = $realtime;
          repeat (cycle)
            @(posedge pclk);
          #2;
          presetn = 1'b0;
          repeat (width)
            @(posedge pclk);
          #2;
          presetn = 1'b1;
        end
      join
      if (!complete) begin
        fail($sformatf("%s: access never completed", what));
        continue;
      end

      // STATUS is read once its synchronizer has seen the idle lanes again
      repeat (3)
        @(posedge pclk);
      poll_status(LANE_IDLE | CFG_PENDING | BB_RESET, LANE_IDLE, 1000.0, {what, ": lanes after the replay"});
      for (int read = 0; read < 2; read++) begin
        #300;
        apb_read(STATUS, data);
        if (!error && (data & (BUSY | STATE)) !== (BUSY | 32'h4)) begin
          fail($sformatf("%s: OKAY, but STATUS 0x%08h shows no run waiting for chain 2", what, data));
          break;
        end
        if (error && (data & (BUSY | STATE)) !== '0) begin
          fail($sformatf("%s: pslverr, but STATUS 0x%08h shows a run", what, data));
          break;
        end
      end
      note($sformatf("%s: %s at access cycle %0d, STATUS 0x%08h", what, error ? "pslverr" : "OKAY",
                     int'((answer_time - setup_time) / pclk_period), data));

      // a bbclk reset ends the run that waits
      if (data[0]) begin
        @(negedge bbclk);
        #0.29;
        bbrst_n = 1'b0;
        #(4.0 * bbclk_period);
        bbrst_n = 1'b1;
        poll_status(SETTLED, '0, 3000.0, {what, ": settled after bbrst_n"});
      end
    end
  endtask

  // bbrst_n pulses of 300 to 600 ps, low at one rising pclk edge and at no
  // rising bbclk edge, in the middle of every lane's stream. Such a pulse is
  // no bbclk reset (Integration Notes, section 3), so the streams go on,
  // STATUS.bbrst may show it only briefly, and accesses through bbclk and
  // the replay of LANE_CTRL into the lanes work as before.
  realtime glitch_bbclk_rise = 0.0;
  bit      glitch_open       = 1'b0;
  int      glitch_pclk_edges = 0;
  int      glitch_bbclk_hits = 0;

  always @(posedge bbclk) begin
    glitch_bbclk_rise = $realtime;
    if (glitch_open && !bbrst_n)
      glitch_bbclk_hits++;
  end

  always @(posedge pclk)
    if (glitch_open && !bbrst_n)
      glitch_pclk_edges++;

  // The pulse is placed around the first pclk edge that leaves it at least
  // 0.3 ns clear of the rising bbclk edges on either side, with lead ns of
  // it ahead of that edge
  task automatic bbrst_glitch(real width, real lead);
    realtime offset;
    forever begin
      @(posedge pclk);
      offset = $realtime + pclk_period - glitch_bbclk_rise;
      offset = offset - bbclk_period * $floor(offset / bbclk_period);
      if (offset - lead > 0.3 && offset - lead + width < bbclk_period - 0.3)
        break;
    end
    #(pclk_period - lead);
    glitch_pclk_edges = 0;
    glitch_bbclk_hits = 0;
    glitch_open = 1'b1;
    bbrst_n = 1'b0;
    #(width);
    bbrst_n = 1'b1;
    glitch_open = 1'b0;
    if (glitch_pclk_edges != 1 || glitch_bbclk_hits != 0)
      fail($sformatf("bbrst_n pulse of %0.0f ps spans %0d pclk and %0d bbclk edges, 1 and 0 intended",
                     width * 1000.0, glitch_pclk_edges, glitch_bbclk_hits));
  endtask

  task automatic test_bbrst_glitch();
    real         width [3] = '{0.3, 0.45, 0.6};
    real         lead  [3] = '{0.15, 0.1, 0.5};
    logic [31:0] control;
    logic [31:0] readback;
    string       what;
    realtime     start;

    power_on();
    apb_write(LANE_CTRL, 32'h0000_400F);
    for (int n = 0; n < 4; n++) begin
      source_load(n, $sformatf("traffic%0d", n), 1'b1);
      check_match(n, $sformatf("traffic%0d.c0.hex", n));
    end
    start = $realtime;
    while (!(check_locked[0] && check_locked[1] && check_locked[2] && check_locked[3]) &&
           $realtime - start < 2000.0)
      #20;

    for (int pulse = 0; pulse < 3; pulse++) begin
      what = $sformatf("after a %0.0f ps bbrst_n pulse", width[pulse] * 1000.0);
      for (int n = 0; n < 4; n++)
        if (check_mode[n] != CHECK_MATCH || !check_locked[n] || check_index[n] >= check_length[n])
          fail($sformatf("lane %0d: stream %s not running at pulse %0d", n, check_name[n], pulse));
      bbrst_glitch(width[pulse], lead[pulse]);

      // STATUS.bbrst is read after its synchronizer could have seen the pulse
      #50;
      poll_status(BB_RESET, '0, 500.0, {"STATUS.bbrst ", what});
      apb_expect(ALIGN, '1, '0, {"ALIGN ", what});
      apb_expect(LOOP_GAIN, '1, LOOP_GAIN_RESET, {"LOOP_GAIN ", what});
      apb_write(TBL_ADDR, (pulse << 8) | 37);
      apb_expect(TBL_GAIN_I, '1, UNITY_GAIN_I, {"TBL_GAIN_I ", what});
    end

    // every stream went through the pulses without a break, and the slices
    // are left with zero beats only for the next start
    for (int n = 0; n < 4; n++)
      if (check_failed[n])
        fail($sformatf("lane %0d: stream broken by the bbrst_n pulses", n));
      else
        note($sformatf("lane %0d: %0d samples of %s matched across the pulses", n, check_seen[n], check_name[n]));
    zero_before_reset(4'hF);
    for (int n = 0; n < 4; n++) begin
      check_stop(n, 0);
      source_stop(n);
    end

    // LANE_CTRL still reaches the lanes
    apb_write(LANE_CTRL, 32'h0000_4000);
    poll_status(LANE_IDLE, LANE_IDLE, 3000.0, "every lane idle after its enable is cleared");
    for (int n = 0; n < 4; n++)
      check_idle(n);
    #200;
    control = 32'h0000_482B;
    apb_write(LANE_CTRL, control);
    readback_control(control, readback);
    lanes_follow(readback, 3000.0);
  endtask

  // ===========================================================================
  // Resets in mid-traffic
  // ===========================================================================

  task automatic reset_in_traffic(logic [3:0] lanes, bit baseband, int segment);
    realtime release_time;
    zero_before_reset(lanes);
    for (int n = 0; n < 4; n++)
      if (lanes[n])
        check_stop(n, 0);
    #0.29;
    if (baseband)
      bbrst_n = 1'b0;
    else
      for (int n = 0; n < 4; n++)
        if (lanes[n])
          lrst_n[n] = 1'b0;

    // tready may follow a reset only through its synchronizers, which take
    // an lclk reset through two bbclk flops and one register
    #((baseband ? 2.0 : 4.0) * bbclk_period);
    for (int n = 0; n < 4; n++)
      if (lanes[n]) begin
        quiet_expected[n] = 1'b1;
        quiet_reported[n] = -1.0;
      end
    #100;
    bbrst_n = 1'b1;
    for (int n = 0; n < 4; n++)
      lrst_n[n] = 1'b1;
    release_time = $realtime;

    // the first beat offered after the release starts a new stream
    for (int n = 0; n < 4; n++)
      if (lanes[n]) begin
        source_load(n, $sformatf("short%02d", (segment + n) % 8), 1'b1);
        check_match(n, $sformatf("short%02d.c0.hex", (segment + n) % 8));
      end
    #(bbclk_period);
    for (int n = 0; n < 4; n++)
      quiet_expected[n] = 1'b0;
    for (int n = 0; n < 4; n++)
      if (lanes[n]) begin
        wait_tready(n, 3000.0);
        note($sformatf("bbin%0d_tready high %0.1f ns after the release", n, $realtime - release_time));
      end
  endtask

  // Every stream ready at each rising bbclk edge of a bbclk reset of 20
  // cycles, from E2 up to the edge that releases it, where E1 is the first
  // edge at which bbrst_n is low (Ports and Registers, sections 5 and 5.2).
  // Each ready is read at the falling edge ahead of the rising one, as the
  // sources read it. Every source offers a beat in every cycle. The lanes'
  // FIFOs are full then, so each reset waits for an E1 at which most readies
  // are high, and a ready that stays high at E2 takes a beat.
  task automatic test_ready_in_reset();
    string      port_name [5] = '{"bbin0_tready", "bbin1_tready", "bbin2_tready", "bbin3_tready",
                                   "fbin_tready"};
    logic [4:0] ready;
    logic [4:0] valid;
    logic [4:0] reported;
    realtime    start;

    power_on();
    apb_write(LANE_CTRL, 32'h0000_400F);
    feedback_timing = FEEDBACK_AHEAD;
    for (int step = 0; step < 4; step++) begin
      for (int n = 0; n < 4; n++)
        source_load(n, $sformatf("traffic%0d", n), 1'b1);
      feedback_load(0, "adapt_fb");
      lane_ready(4'hF);
      #400;

      // E1, at the first edge with every ready high, or one with four
      for (int cycle = 0; cycle < 200; cycle++) begin
        @(negedge bbclk);
        ready = {fbin_tready, bb_tready[3], bb_tready[2], bb_tready[1], bb_tready[0]};
        if (ready === 5'h1F || (cycle >= 100 && $countones(ready) >= 4))
          break;
      end
      valid = {fbin_tvalid, bb_tvalid[3], bb_tvalid[2], bb_tvalid[1], bb_tvalid[0]};
      #0.29;
      bbrst_n = 1'b0;
      note($sformatf("bbclk reset %0d at E1: tvalid %05b, tready %05b (fbin, bbin3 to bbin0)", step, valid, ready));
      if (ready[4] !== 1'b1)
        fail($sformatf("bbclk reset %0d: fbin_tready low at E1, before the reset", step));

      // E2 to the release edge, the second one with bbrst_n high
      reported = '0;
      for (int k = 2; k <= 22; k++) begin
        @(negedge bbclk);
        ready = {fbin_tready, bb_tready[3], bb_tready[2], bb_tready[1], bb_tready[0]};
        valid = {fbin_tvalid, bb_tvalid[3], bb_tvalid[2], bb_tvalid[1], bb_tvalid[0]};
        for (int port = 0; port < 5; port++)
          if (ready[port] !== 1'b0 && !reported[port]) begin
            fail($sformatf("bbclk reset %0d: %s %b at E%0d, tvalid %b", step, port_name[port], ready[port],
                           k, valid[port]));
            reported[port] = 1'b1;
          end
        if (k == 21) begin
          #0.29;
          bbrst_n = 1'b1;
        end
      end

      // every ready returns after the reset
      start = $realtime;
      while (fbin_tready !== 1'b1 && $realtime - start < 1000.0)
        @(negedge bbclk);
      if (fbin_tready !== 1'b1)
        fail($sformatf("bbclk reset %0d: fbin_tready still low 1000 ns after the release", step));
      lane_ready(4'hF);
    end
    feedback_on = 1'b0;
    feedback_timing = FEEDBACK_WITH;
  endtask

  task automatic test_streams();
    string parts [$];
    if (part_list(parts)) begin
      foreach (parts[index]) begin
        if (index > 0)
          restart();
        note($sformatf("part %s", parts[index]));
        case (parts[index])
          "sequence":       if (index != parts.size() - 1) fail("part sequence must come last");
          "ready_in_reset": test_ready_in_reset();
          default:          fail($sformatf("unknown part %s of test streams", parts[index]));
        endcase
      end
      if (parts[parts.size() - 1] != "sequence")
        return;
    end

    power_on();
    apb_write(LANE_CTRL, 32'h0000_400F);
    for (int n = 0; n < 4; n++) begin
      source_load(n, $sformatf("traffic%0d", n), 1'b1);
      check_match(n, $sformatf("traffic%0d.c0.hex", n));
    end
    #600;

    // each lclk reset alone, the other lanes carry on
    for (int n = 0; n < 4; n++) begin
      reset_in_traffic(4'(1 << n), 1'b0, n);
      wait_checks(4'(1 << n), 3000.0);
      for (int other = 0; other < 4; other++)
        if (other != n && !check_locked[other])
          fail($sformatf("lane %0d: traffic never started", other));
    end

    // bbclk reset, every lane restarts
    for (int n = 0; n < 4; n++) begin
      source_load(n, $sformatf("traffic%0d", n), 1'b1);
      check_match(n, $sformatf("traffic%0d.c0.hex", n));
    end
    #600;
    reset_in_traffic(4'hF, 1'b1, 4);
    wait_checks(4'hF, 3000.0);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin : run
    #0;
    case (test_name)
      "workload":      watchdog_ns = 20000.0;
      "idle":          watchdog_ns = 10000.0;
      "adapt":         watchdog_ns = 100000.0;
      "adapt_gain":    watchdog_ns = 250000.0;
      "capture_abort": watchdog_ns = 20000.0;
      "apb_resets":    watchdog_ns = 30000.0;
      "streams":       watchdog_ns = 20000.0;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    note($sformatf("test %s, lclk period %0.6f ns", test_name, lclk_period));
    case (test_name)
      "workload":      test_workload();
      "idle":          test_idle();
      "adapt":         test_adapt();
      "adapt_gain":    test_adapt_gain();
      "capture_abort": test_capture_abort();
      "apb_resets":    test_apb_resets();
      "streams":       test_streams();
      default:         ;
    endcase
    for (int n = 0; n < 4; n++)
      if (check_failed[n])
        note($sformatf("lane %0d: check failed", n));
    finish_run();
  end

endmodule
