--- a/tb/dtx_top_tb.sv
+++ b/tb/dtx_top_tb.sv
@@ -10,10 +10,11 @@
   // Settings
   // ===========================================================================
 
-  localparam string CASES         = "tests/cases/top/";
   localparam int    SOURCE_DEPTH  = 2048;
   localparam int    EXPECT_DEPTH  = 16384;
   localparam int    WINDOW_CYCLES = 6000;
+  localparam real   RUN_LIMIT_NS  = 400000.0;
+  localparam int    RESTART_LEAD  = 4096;
 
   // Register offsets
   localparam logic [11:0] ID         = 12'h000;
@@ -60,11 +61,20 @@
   localparam int FEEDBACK_AHEAD = 2;
   localparam int CAPTURE_LENGTH = 1024;
 
+  // RF-DAC sample of a slot that is not live: phase 0 and phase 1, no weight
+  localparam logic [29:0] NOT_LIVE = 30'h0000_1000;
+
   // Checker modes
   localparam int CHECK_OFF   = 0;
   localparam int CHECK_ZERO  = 1;
   localparam int CHECK_MATCH = 2;
   localparam int CHECK_IDLE  = 3;
+  localparam int CHECK_DRAIN = 4;
+
+  // Steps of a stream cut short
+  localparam int DRAIN_WEIGHTED = 0;
+  localparam int DRAIN_ZEROED   = 1;
+  localparam int DRAIN_NOT_LIVE = 2;
 
   // ===========================================================================
   // Clocks and resets
@@ -78,19 +88,24 @@
   logic pclk  = 1'b0;
   logic bbclk = 1'b0;
   logic lclk [4] = '{default: 1'b0};
+  bit   lclk_stopped [4] = '{default: 1'b0};
 
   logic presetn = 1'b0;
   logic bbrst_n = 1'b0;
   logic lrst_n [4] = '{default: 1'b0};
 
   string test_name = "workload";
+  string cases = "tests/cases/top/";
   real   watchdog_ns = 100000.0;
 
+  // +cases= names another vector folder, relative to the project root
   initial begin
     real period;
     if ($value$plusargs("period_ns=%f", period))
       lclk_period = period;
     void'($value$plusargs("test=%s", test_name));
+    if ($value$plusargs("cases=%s", cases) && cases.substr(cases.len() - 1, cases.len() - 1) != "/")
+      cases = {cases, "/"};
   end
 
   // Each edge time is accumulated in real time, so the rounding of every
@@ -115,6 +130,8 @@
     end
   end
 
+  // A stopped LO halts after a falling edge and starts again with a whole
+  // low phase, so no pulse is shortened
   for (genvar n = 0; n < 4; n++) begin : g_lclk
     initial begin
       realtime edge_time;
@@ -123,6 +140,10 @@
         #(edge_time - $realtime);
         lclk[n] = ~lclk[n];
         edge_time = edge_time + lclk_period / 2.0;
+        if (!lclk[n] && lclk_stopped[n]) begin
+          wait (!lclk_stopped[n]);
+          edge_time = $realtime + lclk_period / 2.0;
+        end
       end
     end
   end
@@ -262,11 +283,11 @@
     int count = 0;
     for (int i = 0; i < EXPECT_DEPTH; i++)
       load_buffer[i] = '0;
-    $readmemh({CASES, name}, load_buffer);
+    $readmemh({cases, name}, load_buffer);
     while (count < EXPECT_DEPTH && load_buffer[count][32])
       count++;
     if (count == 0)
-      fail($sformatf("no vectors in %s%s", CASES, name));
+      fail($sformatf("no vectors in %s%s", cases, name));
     return count;
   endfunction
 
@@ -295,6 +316,19 @@
   int feedback_timing  = FEEDBACK_WITH;
   bit feedback_due     = 1'b0;
 
+  // Run timing in bbclk cycles
+  longint bb_cycle          = 0;
+  longint start_cycle       = 0;
+  longint capture_end_cycle = 0;
+  longint irq_cycle         = 0;
+  bit     capture_armed     = 1'b0;
+
+  always @(posedge bbclk)
+    bb_cycle <= bb_cycle + 1;
+
+  always @(posedge irq)
+    irq_cycle = bb_cycle;
+
   // tready is read half a bbclk period before the edge that uses it, and
   // the bench changes its own drive half a period after that edge. This
   // keeps every handshake clear of the clock gates in front of the flops.
@@ -336,6 +370,13 @@
     fbin_tvalid = feedback_on && feedback_mem[feedback_index][32] && feedback_due;
     fbin_tdata = fbin_tvalid ? feedback_mem[feedback_index][31:0] : 32'h0;
     feedback_taken = fbin_tvalid && fbin_tready;
+
+    // a capture is complete once both streams have given it 1,024 beats
+    if (capture_armed && source_accepted[feedback_chain] >= CAPTURE_LENGTH &&
+        feedback_index >= CAPTURE_LENGTH) begin
+      capture_armed = 1'b0;
+      capture_end_cycle = bb_cycle;
+    end
   end
 
   task automatic source_load(int lane, string name, bit hold);
@@ -374,6 +415,7 @@
   string   check_name    [4];
   bit      check_locked  [4] = '{default: 1'b0};
   int      check_first   [4] = '{default: 0};
+  int      check_shown   [4] = '{default: 0};
   int      check_index   [4] = '{default: 0};
   int      check_length  [4] = '{default: 0};
   int      check_seen    [4] = '{default: 0};
@@ -383,13 +425,14 @@
   int      window_count  [4] = '{default: 0};
   realtime lock_time     [4] = '{default: 0.0};
   realtime end_time      [4] = '{default: 0.0};
+  int      drain_step    [4] = '{default: DRAIN_WEIGHTED};
 
   function automatic void check_sample(int lane, logic [29:0] seen);
     bit weighted = seen[26:15] != 12'd0 || seen[11:0] != 12'd0;
     logic [29:0] expected;
     if (check_mode[lane] == CHECK_IDLE) begin
       check_seen[lane] = check_seen[lane] + 1;
-      if (seen !== 30'h0000_1000) begin
+      if (seen !== NOT_LIVE) begin
         fail($sformatf("lane %0d: idle lane shows %s", lane, sample_text(seen)));
         check_failed[lane] = 1'b1;
         check_mode[lane] = CHECK_OFF;
@@ -406,20 +449,51 @@
       end
       return;
     end
+    // A stream cut by a disable, a mute or a reset goes on as expected until
+    // its weights turn zero, keeps its phases while its samples stay live and
+    // then shows slots that are not live only. A slot that fits two steps
+    // is taken as the earlier one.
+    if (check_mode[lane] == CHECK_DRAIN) begin
+      logic [29:0] zeroed;
+      expected = check_index[lane] < check_length[lane] ? expect_mem[lane][check_index[lane]] : NOT_LIVE;
+      zeroed = {expected[29:27], 12'd0, expected[14:12], 12'd0};
+      check_seen[lane] = check_seen[lane] + 1;
+      if (drain_step[lane] == DRAIN_WEIGHTED && seen === expected) begin
+        check_index[lane] = check_index[lane] + 1;
+      end
+      else if (drain_step[lane] != DRAIN_NOT_LIVE && seen === zeroed) begin
+        drain_step[lane] = DRAIN_ZEROED;
+        check_index[lane] = check_index[lane] + 1;
+      end
+      else if (seen === NOT_LIVE) begin
+        drain_step[lane] = DRAIN_NOT_LIVE;
+      end
+      else begin
+        fail($sformatf("lane %0d, %s cut at sample %0d: expected %s, its weights zeroed or a slot not live, seen %s",
+                       lane, check_name[lane], check_index[lane], sample_text(expected), sample_text(seen)));
+        check_failed[lane] = 1'b1;
+        check_mode[lane] = CHECK_OFF;
+      end
+      return;
+    end
     if (check_mode[lane] != CHECK_MATCH)
       return;
 
-    // alignment on the first weighted sample of the stream
+    // Until the stream shows, every slot must be a sample that is not live,
+    // at zero weight on phases 0 and 1. The comparison starts at the first
+    // other sample, and the load window at the first weighted one.
     if (!check_locked[lane]) begin
-      if (!weighted)
+      if (seen === NOT_LIVE)
         return;
       check_locked[lane] = 1'b1;
-      check_index[lane] = check_first[lane];
-      lock_sample[lane] = lane_sample[lane];
-      lock_time[lane] = $realtime;
+      check_index[lane] = check_shown[lane];
     end
     if (check_index[lane] >= check_length[lane])
       return;
+    if (check_index[lane] == check_first[lane]) begin
+      lock_sample[lane] = lane_sample[lane];
+      lock_time[lane] = $realtime;
+    end
 
     expected = expect_mem[lane][check_index[lane]];
     if (seen !== expected) begin
@@ -429,7 +503,8 @@
       check_mode[lane] = CHECK_OFF;
       return;
     end
-    if (lane_sample[lane] - lock_sample[lane] < longint'(2 * WINDOW_CYCLES))
+    if (check_index[lane] >= check_first[lane] &&
+        lane_sample[lane] - lock_sample[lane] < longint'(2 * WINDOW_CYCLES))
       window_count[lane] = window_count[lane] + 1;
     check_index[lane] = check_index[lane] + 1;
     check_seen[lane] = check_seen[lane] + 1;
@@ -449,14 +524,18 @@
   task automatic check_match(int lane, string name);
     int count = load_vectors(name);
     int first = 0;
+    int shown = 0;
     for (int i = 0; i < EXPECT_DEPTH; i++)
       expect_mem[lane][i] = load_buffer[i][29:0];
     while (first < count && expect_mem[lane][first][26:15] == 0 && expect_mem[lane][first][11:0] == 0)
       first++;
+    while (shown < first && expect_mem[lane][shown] === NOT_LIVE)
+      shown++;
     if (first == count)
       fail($sformatf("%s has no weighted sample", name));
     check_name[lane] = name;
     check_first[lane] = first;
+    check_shown[lane] = shown;
     check_length[lane] = count;
     check_index[lane] = first;
     check_seen[lane] = 0;
@@ -493,6 +572,19 @@
     check_mode[lane] = CHECK_OFF;
   endtask
 
+  // A stream about to be cut goes on under the drain check
+  task automatic check_drain(int lane);
+    if (check_mode[lane] == CHECK_MATCH && !check_failed[lane]) begin
+      if (!check_locked[lane])
+        fail($sformatf("lane %0d: %s never started", lane, check_name[lane]));
+      drain_step[lane] = DRAIN_WEIGHTED;
+      check_mode[lane] = CHECK_DRAIN;
+    end
+    else begin
+      check_mode[lane] = CHECK_OFF;
+    end
+  endtask
+
   function automatic bit check_complete(int lane);
     return check_failed[lane] || check_mode[lane] != CHECK_MATCH ||
            (check_locked[lane] && check_index[lane] >= check_length[lane]);
@@ -511,7 +603,7 @@
           if (lanes[n] && !check_complete(n))
             fail($sformatf("lane %0d: %s at sample %0d of %0d after %0.0f ns (%s)", n,
                            check_name[n], check_index[n], check_length[n], limit_ns,
-                           check_locked[n] ? "running" : "no weighted sample yet"));
+                           check_locked[n] ? "running" : "not shown yet"));
         return;
       end
       #20;
@@ -709,6 +801,55 @@
       fail($sformatf("LANE_CTRL reads 0x%08h, 0x%08h expected", control, expected));
   endtask
 
+  // ===========================================================================
+  // Lanes parked during the estimate
+  // ===========================================================================
+
+  // No lane output is observed while the engine works on a capture. The lanes
+  // are disabled then, and once idle their LO is stopped, which Integration
+  // Notes, sections 2 and 3 allow outside a reset. Each LO runs again before
+  // a table update, a reset or a stream needs it.
+  task automatic lo_stop(logic [3:0] lanes);
+    for (int n = 0; n < 4; n++)
+      if (lanes[n])
+        lclk_stopped[n] = 1'b1;
+  endtask
+
+  task automatic lo_start(logic [3:0] lanes);
+    for (int n = 0; n < 4; n++)
+      if (lanes[n])
+        lclk_stopped[n] = 1'b0;
+  endtask
+
+  task automatic lanes_park(logic [31:0] control);
+    apb_write(LANE_CTRL, control & ~32'hF);
+    poll_status(LANE_IDLE | LANE_LIVE, LANE_IDLE, 3000.0, "lanes idle before their LO stops");
+    lo_stop(4'hF);
+  endtask
+
+  task automatic lanes_unpark(logic [31:0] control);
+    lo_start(4'hF);
+    apb_write(LANE_CTRL, control);
+  endtask
+
+  // The lanes run again from the LMS step on, so that the table update meets
+  // them as it would without the stop. A run without signal ends before it.
+  task automatic wait_lms(logic [31:0] control, string what);
+    realtime start = $realtime;
+    logic [31:0] data;
+    forever begin
+      apb_read(STATUS, data);
+      if (!data[0] || data[3:1] >= 3'd5)
+        break;
+      if ($realtime - start > RUN_LIMIT_NS) begin
+        fail($sformatf("%s: no LMS step after %0.0f ns", what, RUN_LIMIT_NS));
+        break;
+      end
+      #1000;
+    end
+    lanes_unpark(control);
+  endtask
+
   // Feed zero beats for a few transfers before a reset in mid-traffic, so
   // that the register slice holds no beat of the stream when it starts.
   task automatic zero_before_reset(logic [3:0] lanes);
@@ -729,6 +870,17 @@
   endtask
 
   // ===========================================================================
+  // Run length
+  // ===========================================================================
+
+  // The start is taken when its APB write completes and the end when
+  // apb_irq rises, so both ends include a crossing of a few cycles.
+  task automatic report_run_length(string what);
+    note($sformatf("%s: %0d bbclk cycles from the start command to done, %0d from the last captured beat",
+                   what, irq_cycle - start_cycle, irq_cycle - capture_end_cycle));
+  endtask
+
+  // ===========================================================================
   // Workload
   // ===========================================================================
 
@@ -838,6 +990,7 @@
 
     // capture from the first accepted beat after the start
     apb_write(ADAPT_CMD, 32'h1);
+    start_cycle = bb_cycle;
     poll_status(BUSY | STATE, BUSY | 32'h4, 200.0, "capture waiting for its first beat");
 
     // requests while the run waits for its first beat
@@ -852,6 +1005,7 @@
     source_load(chain, "adapt_ref", 1'b1);
     feedback_load(chain, "adapt_fb");
     check_match(chain, "adapt_ref.c0.hex");
+    capture_armed = 1'b1;
 
     // the table update then goes to an idle lane
     while (check_index[chain] < 12 * (source_length[chain] + 4) && !check_failed[chain])
@@ -862,6 +1016,7 @@
     feedback_on = 1'b0;
     poll_status(LANE_IDLE, LANE_IDLE, 3000.0, "adapted lane idle");
     check_zero(chain);
+    lo_stop(4'hF);
 
     // alignment, loop gain, LMS and the table update follow in order, and
     // the update starts on an idle lane
@@ -871,6 +1026,8 @@
       apb_read(STATUS, data);
       if (!data[0])
         break;
+      if (data[3:1] >= 3'd5)
+        lo_start(4'(1 << chain));
       if (data[3:1] != state) begin
         note($sformatf("engine state %0d, lane %0d idle %0b", data[3:1], chain, data[8 + chain]));
         if (data[3:1] < state || data[3:1] > 3'd6)
@@ -879,14 +1036,16 @@
           fail($sformatf("table update started with lane %0d awake", chain));
         state = data[3:1];
       end
-      if ($realtime - start > 80000.0) begin
-        fail("adaptation run still busy after 80000 ns");
+      if ($realtime - start > RUN_LIMIT_NS) begin
+        fail($sformatf("adaptation run still busy after %0.0f ns", RUN_LIMIT_NS));
         break;
       end
     end
+    lo_start(4'hF);
     if (state != 3'd6)
       fail($sformatf("adaptation run ended in engine state %0d", state));
     wait_irq(200.0, "adaptation run");
+    report_run_length("adaptation run");
     poll_status(BUSY | STATE, '0, 200.0, "engine idle after done");
     apb_expect(IRQ_STATUS, '1, IRQ_DONE, "done alone");
 
@@ -966,8 +1125,13 @@
       source_load(chain, $sformatf("gain_ref%0d", adapt_words[at + 1]), 1'b1);
       feedback_load(chain, $sformatf("gain_fb%0d", run));
       check_match(chain, $sformatf("gain_ref%0d.c0.hex", adapt_words[at + 1]));
+      capture_armed = 1'b1;
+      align_capture($sformatf("gain run %0d", run));
+      wait_checks(4'(1 << chain), 5000.0);
+      lanes_park(adapt_words[0]);
 
-      wait_irq(80000.0, $sformatf("gain run %0d", run));
+      wait_lms(adapt_words[0], $sformatf("gain run %0d", run));
+      wait_irq(RUN_LIMIT_NS, $sformatf("gain run %0d", run));
       poll_status(BUSY | STATE, '0, 200.0, "engine idle after the gain run");
       apb_expect(IRQ_STATUS, '1, adapt_words[at + 2], $sformatf("interrupts of gain run %0d", run));
       apb_write(IRQ_STATUS, '1);
@@ -1005,6 +1169,247 @@
   endtask
 
   // ===========================================================================
+  // Alignment
+  // ===========================================================================
+
+  // A test file holds LANE_CTRL and the number of runs. Each run gives
+  // ADAPT_CFG, IRQ_STATUS, ALIGN and LOOP_GAIN after the run, the count of
+  // accumulator reads and the reads, and its flags.
+  localparam int ALIGN_WORDS    = 2048;
+  localparam int FLAG_SWEEP     = 0;
+  localparam int FLAG_SILENT    = 1;
+  localparam int FLAG_UNCHECKED = 2;
+
+  logic [31:0] align_words [ALIGN_WORDS];
+  int          align_first [8];
+
+  task automatic align_load(string test);
+    int count = load_vectors({test, ".expect.hex"});
+    int at = 2;
+    if (count > ALIGN_WORDS)
+      fail($sformatf("%s.expect.hex holds %0d words, more than the bench takes", test, count));
+    for (int i = 0; i < ALIGN_WORDS; i++)
+      align_words[i] = load_buffer[i][31:0];
+    for (int run = 0; run < int'(align_words[1]); run++) begin
+      align_first[run] = at;
+      at += 6 + 3 * int'(align_words[at + 4]);
+    end
+    if (at != count)
+      fail($sformatf("%s.expect.hex holds %0d words, %0d read", test, count, at));
+  endtask
+
+  function automatic logic [31:0] align_flags(int at);
+    return align_words[at + 5 + 3 * int'(align_words[at + 4])];
+  endfunction
+
+  // The reference, its RF-DAC samples and the feedback come from the files
+  // of the named run, on any chain whose table is unity.
+  task automatic align_start(int at, int chain, string name);
+    apb_write(ADAPT_CFG, {align_words[at][31:2], 2'(chain)});
+    apb_write(ADAPT_CMD, 32'h1);
+    start_cycle = bb_cycle;
+    poll_status(BUSY | STATE, BUSY | 32'h4, 200.0, $sformatf("%s: capture waiting for its first beat", name));
+    source_load(chain, {name, "_ref"}, 1'b1);
+    feedback_load(chain, {name, "_fb"});
+    if (align_flags(at)[FLAG_SILENT])
+      check_zero(chain);
+    else if (align_flags(at)[FLAG_UNCHECKED])
+      check_mode[chain] = CHECK_OFF;
+    else
+      check_match(chain, {name, "_ref.c0.hex"});
+    capture_armed = 1'b1;
+  endtask
+
+  task automatic align_capture(string name);
+    realtime begin_time = $realtime;
+    while (capture_armed) begin
+      if ($realtime - begin_time > 20000.0) begin
+        fail($sformatf("%s: capture incomplete after 20000 ns", name));
+        capture_armed = 1'b0;
+        return;
+      end
+      @(negedge bbclk);
+    end
+  endtask
+
+  task automatic align_reads(int at, int chain, string what, bit unity);
+    int count = int'(align_words[at + 4]);
+    logic [31:0] address;
+    for (int r = 0; r < count; r++) begin
+      address = (chain << 8) | (align_words[at + 5 + 3 * r] & 32'h7F);
+      apb_write(TBL_ADDR, address);
+      apb_expect(TBL_GAIN_I, '1, unity ? UNITY_GAIN_I : align_words[at + 6 + 3 * r],
+                 $sformatf("%s: TBL_GAIN_I at 0x%03h", what, address));
+      apb_expect(TBL_GAIN_Q, '1, unity ? '0 : align_words[at + 7 + 3 * r],
+                 $sformatf("%s: TBL_GAIN_Q at 0x%03h", what, address));
+    end
+  endtask
+
+  task automatic align_park(int chain);
+    wait_checks(4'(1 << chain), 5000.0);
+    lanes_park(align_words[0]);
+  endtask
+
+  task automatic align_finish(int at, int chain, string name);
+    wait_lms(align_words[0], name);
+    wait_irq(RUN_LIMIT_NS, name);
+    report_run_length(name);
+    poll_status(BUSY | STATE, '0, 200.0, $sformatf("%s: engine idle after done", name));
+    apb_expect(IRQ_STATUS, '1, align_words[at + 1], $sformatf("%s: interrupts", name));
+    apb_write(IRQ_STATUS, '1);
+    apb_expect(ALIGN, '1, align_words[at + 2], $sformatf("%s: ALIGN", name));
+    apb_expect(LOOP_GAIN, '1, align_words[at + 3], $sformatf("%s: LOOP_GAIN", name));
+    align_reads(at, chain, name, 1'b0);
+    wait_checks(4'(1 << chain), 5000.0);
+
+    // every table word through the RF-DAC outputs
+    if (align_flags(at)[FLAG_SWEEP]) begin
+      source_load(chain, "align_sweep", 1'b1);
+      check_match(chain, $sformatf("%s_sweep.a%0d.hex", name, chain));
+      wait_checks(4'(1 << chain), 10000.0);
+    end
+  endtask
+
+  task automatic align_sequence(string test);
+    int at;
+    int chain;
+    string name;
+    align_load(test);
+    power_on();
+    apb_write(IRQ_ENABLE, IRQ_DONE | IRQ_ABORT | IRQ_NO_SIGNAL);
+    apb_write(LANE_CTRL, align_words[0]);
+    lane_ready(align_words[0][3:0]);
+    for (int run = 0; run < int'(align_words[1]); run++) begin
+      at = align_first[run];
+      chain = int'(align_words[at][1:0]);
+      name = $sformatf("%s%0d", test, run);
+      align_start(at, chain, name);
+      align_capture(name);
+      align_park(chain);
+      align_finish(at, chain, name);
+    end
+  endtask
+
+  // The last two runs have no reference and no feedback signal, and leave
+  // the accumulators and tables of every chain as they were
+  task automatic test_align_no_signal();
+    align_sequence("align_no_signal");
+    align_reads(align_first[0], int'(align_words[align_first[0]][1:0]),
+                "accumulator after the runs without signal", 1'b0);
+    for (int run = 1; run < 3; run++) begin
+      int chain = int'(align_words[align_first[run]][1:0]);
+      string name = $sformatf("short%02d", run);
+      source_load(chain, name, 1'b1);
+      check_match(chain, {name, ".c0.hex"});
+    end
+    wait_checks(4'b1100, 5000.0);
+  endtask
+
+  // Run B follows run A on another chain, and ALIGN is read back until it
+  // changes. The same capture on a third chain is then cut by bbrst_n
+  // halfway to the point where ALIGN changed, which lies in the candidate
+  // search, and run C on the last chain starts from the reset state.
+  task automatic test_align_reset();
+    int first;
+    int second;
+    int third;
+    int reads = 0;
+    longint issued;
+    longint last_old = 0;
+    longint reset_offset;
+    logic [31:0] previous;
+    logic [31:0] changed;
+    logic [31:0] data;
+    logic [31:0] streaming;
+    realtime begin_time;
+
+    align_load("align_reset");
+    first = align_first[0];
+    second = align_first[1];
+    third = align_first[2];
+    power_on();
+    apb_write(IRQ_ENABLE, IRQ_DONE | IRQ_ABORT | IRQ_NO_SIGNAL);
+    apb_write(LANE_CTRL, align_words[0]);
+    lane_ready(align_words[0][3:0]);
+
+    align_start(first, 0, "align_reset0");
+    align_capture("align_reset0");
+    align_park(0);
+    align_finish(first, 0, "align_reset0");
+
+    // ALIGN during the estimate shows run A's value, then run B's at once
+    apb_read(ALIGN, previous);
+    align_start(second, 1, "align_reset1");
+    align_capture("align_reset1");
+    align_park(1);
+    begin_time = $realtime;
+    forever begin
+      issued = bb_cycle;
+      apb_read(ALIGN, changed);
+      if (changed !== previous)
+        break;
+      reads++;
+      last_old = issued;
+      if ($realtime - begin_time > RUN_LIMIT_NS) begin
+        fail($sformatf("ALIGN unchanged %0.0f ns after the capture", RUN_LIMIT_NS));
+        break;
+      end
+    end
+    if (reads == 0)
+      fail("no read of ALIGN completed inside the estimate");
+    note($sformatf("%0d reads of ALIGN showed the previous run's value, the last %0d bbclk cycles %s",
+                   reads, last_old - capture_end_cycle, "after the last captured beat"));
+    reset_offset = (last_old - capture_end_cycle) / 2;
+    align_finish(second, 1, "align_reset1");
+    apb_read(ALIGN, data);
+    if (changed !== data)
+      fail($sformatf("ALIGN went from 0x%08h through 0x%08h to 0x%08h", previous, changed, data));
+
+    // the same capture, cut by bbrst_n
+    align_start(second, 2, "align_reset1");
+    align_capture("align_reset1");
+    align_park(2);
+    while (bb_cycle < capture_end_cycle + reset_offset - RESTART_LEAD)
+      @(negedge bbclk);
+
+    // the streams run again before the reset, as they would without the stop
+    lanes_unpark(align_words[0]);
+    streaming = '0;
+    for (int n = 0; n < 4; n++)
+      streaming[24 + n] = source_on[n];
+    poll_status(LANE_LIVE, streaming, 4000.0, "streams live again before bbrst_n");
+    while (bb_cycle < capture_end_cycle + reset_offset)
+      @(negedge bbclk);
+    lanes_hold_zero();
+    note($sformatf("bbrst_n asserted %0d bbclk cycles after the last captured beat",
+                   bb_cycle - capture_end_cycle));
+    #0.29;
+    bbrst_n = 1'b0;
+    #100;
+    bbrst_n = 1'b1;
+    poll_status(SETTLED, '0, 5000.0, "settled after bbrst_n in the estimate");
+    apb_expect(STATUS, BUSY | STATE, '0, "engine idle after bbrst_n in the estimate");
+    apb_expect(IRQ_STATUS, IRQ_DONE | IRQ_ABORT | IRQ_NO_SIGNAL, '0,
+               "no interrupt from the run cut by bbrst_n");
+    apb_write(IRQ_STATUS, '1);
+    apb_expect(ALIGN, '1, '0, "ALIGN after bbrst_n in the estimate");
+    apb_expect(LOOP_GAIN, '1, LOOP_GAIN_RESET, "LOOP_GAIN after bbrst_n in the estimate");
+    align_reads(second, 1, "accumulator of chain 1 after bbrst_n", 1'b1);
+    align_reads(second, 2, "accumulator of chain 2 after bbrst_n", 1'b1);
+
+    // the table adapted by run B is unity again
+    source_load(1, "short00", 1'b1);
+    check_match(1, "short00.c0.hex");
+    wait_checks(4'b0010, 5000.0);
+
+    // run C from the reset state
+    align_start(third, 3, "align_reset2");
+    align_capture("align_reset2");
+    align_park(3);
+    align_finish(third, 3, "align_reset2");
+  endtask
+
+  // ===========================================================================
   // Captures cut short
   // ===========================================================================
 
@@ -1256,7 +1661,7 @@
     zero_before_reset(lanes);
     for (int n = 0; n < 4; n++)
       if (lanes[n])
-        check_stop(n, 0);
+        check_drain(n);
     #0.29;
     if (baseband)
       bbrst_n = 1'b0;
@@ -1324,19 +1729,258 @@
   endtask
 
   // ===========================================================================
+  // Requests that meet
+  // ===========================================================================
+
+  // A run takes its chain when it starts and waits for that chain's first
+  // beat without a time limit. Beats of the other chains leave it waiting,
+  // and the capture that its own chain starts is aborted by the silent
+  // feedback stream. The chain's lane must be enabled and without a stream.
+  task automatic expect_run_chain(int chain, string what);
+    apb_write(ADAPT_CMD, 32'h1);
+    #1000;
+    apb_expect(STATUS, BUSY | STATE, BUSY | 32'h4, $sformatf("%s: run waiting for chain %0d", what, chain));
+    apb_expect(IRQ_STATUS, IRQ_DONE | IRQ_ABORT, '0, $sformatf("%s: no event from other chains", what));
+    source_load(chain, "short05", 1'b1);
+    check_match(chain, "short05.c0.hex");
+    wait_irq(2000.0, $sformatf("%s: capture on chain %0d", what, chain));
+    poll_status(BUSY | STATE, '0, 200.0, $sformatf("%s: engine idle after the abort", what));
+    apb_expect(IRQ_STATUS, IRQ_DONE | IRQ_ABORT, IRQ_ABORT, $sformatf("%s: abort alone", what));
+    apb_write(IRQ_STATUS, '1);
+  endtask
+
+  // Lane 1's stream, cut a little later at each step by a disable or by an
+  // lclk reset, which then also falls on another phase of the lane
+  task automatic cut_stream(int step, bit reset);
+    source_load(1, "traffic1", 1'b1);
+    check_match(1, "traffic1.c0.hex");
+    while (check_index[1] < 3000 + 97 * step && !check_failed[1])
+      @(negedge lclk[1]);
+    zero_before_reset(4'b0010);
+    check_drain(1);
+    if (reset) begin
+      repeat (step)
+        @(posedge lclk[1]);
+      #0.1;
+      lrst_n[1] = 1'b0;
+      #40;
+      lrst_n[1] = 1'b1;
+      poll_status(SETTLED, '0, 3000.0, $sformatf("settled after lrst1_n at step %0d", step));
+    end
+    else begin
+      #(1.3 * step);
+      apb_write(LANE_CTRL, 32'h0000_400D);
+      poll_status(LANE_IDLE, 32'h0000_0200, 3000.0, $sformatf("lane 1 idle after its cut at step %0d", step));
+    end
+    if (check_mode[1] != CHECK_DRAIN || drain_step[1] != DRAIN_NOT_LIVE)
+      fail($sformatf("lane 1: stream cut at step %0d never reached slots that are not live", step));
+    check_idle(1);
+    #200;
+    check_mode[1] = CHECK_OFF;
+    apb_write(LANE_CTRL, 32'h0000_400F);
+  endtask
+
+  task automatic test_requests();
+    logic [31:0] control;
+    logic [31:0] readback;
+    power_on();
+    apb_write(IRQ_ENABLE, IRQ_ABORT);
+
+    // a quick series of writes, the last read back at once and sent to every lane
+    apb_write(LANE_CTRL, 32'h0000_80F3);
+    apb_write(LANE_CTRL, 32'h0000_1A05);
+    apb_write(LANE_CTRL, 32'h0000_4247);
+    readback_control(32'h0000_4247, readback);
+    lanes_follow(readback, 3000.0);
+
+    // each configuration register written during the other's replay, then a start
+    apb_write(ADAPT_CFG, 32'h0000_0061);
+    apb_write(LANE_CTRL, 32'h0000_400F);
+    apb_write(ADAPT_CFG, 32'h0000_F263);
+    apb_expect(ADAPT_CFG, '1, 32'h0000_F263, "ADAPT_CFG read right after its write");
+    expect_run_chain(3, "start after writes during a replay");
+
+    // a bbclk reset after one chain's replay, another chain written in the reset
+    apb_write(LANE_CTRL, 32'h0000_400B);
+    poll_status(LANE_IDLE, 32'h0000_0400, 3000.0, "lane 2 idle");
+    source_stop(2);
+    apb_write(ADAPT_CFG, 32'h0000_0061);
+    lanes_hold_zero();
+    @(negedge bbclk);
+    #0.29;
+    bbrst_n = 1'b0;
+    access_in_reset("ADAPT_CFG write during bbrst_n", 1'b1, ADAPT_CFG, 32'h0000_0062, 1'b0, '0, '0);
+    access_in_reset("ADAPT_CFG read during bbrst_n", 1'b0, ADAPT_CFG, '0, 1'b0, '1, 32'h0000_0062);
+    #3.3;
+    bbrst_n = 1'b1;
+    poll_status(SETTLED, '0, 3000.0, "settled after bbrst_n");
+    apb_write(LANE_CTRL, 32'h0000_400F);
+    expect_run_chain(2, "start after bbrst_n");
+
+    // pclk resets at each point of a replay
+    for (int step = 0; step < 8; step++) begin
+      apb_write(ADAPT_CFG, 32'h0000_0063);
+      #(5.0 * step + 0.4);
+      presetn = 1'b0;
+      #25;
+      presetn = 1'b1;
+      repeat (3)
+        @(posedge pclk);
+      poll_status(SETTLED, '0, 3000.0, $sformatf("settled after presetn at step %0d", step));
+      apb_expect(ADAPT_CFG, '1, ADAPT_CFG_RESET, $sformatf("ADAPT_CFG after presetn at step %0d", step));
+      apb_expect(LANE_CTRL, '1, LANE_CTRL_RESET, $sformatf("LANE_CTRL after presetn at step %0d", step));
+    end
+    poll_status(LANE_IDLE, LANE_IDLE, 3000.0, "lanes disabled by the replay after presetn");
+    source_stop(0);
+    apb_write(IRQ_ENABLE, IRQ_ABORT);
+    apb_write(IRQ_STATUS, '1);
+    apb_write(LANE_CTRL, 32'h0000_400F);
+    expect_run_chain(0, "start after presetn in a replay");
+
+    // bbclk resets at each point of the crossing of lane 1's word
+    for (int step = 0; step < 10; step++) begin
+      control = step[0] ? 32'h0000_420F : 32'h0000_400F;
+      lanes_hold_zero();
+      apb_write(LANE_CTRL, control);
+      #(3.0 * step + 0.3);
+      bbrst_n = 1'b0;
+      #(2.0 * bbclk_period);
+      bbrst_n = 1'b1;
+      poll_status(SETTLED, '0, 3000.0, $sformatf("settled after bbrst_n at step %0d", step));
+      readback_control(control, readback);
+      lanes_follow(readback, 3000.0);
+    end
+
+    // streams cut by a disable and by lclk resets at each phase
+    apb_write(LANE_CTRL, 32'h0000_400F);
+    for (int step = 0; step < 4; step++)
+      cut_stream(step, 1'b0);
+    for (int step = 0; step < 4; step++)
+      cut_stream(step, 1'b1);
+
+    // a mute in mid-stream keeps the phases and zeroes the weights
+    source_load(2, "traffic2", 1'b1);
+    check_match(2, "traffic2.c0.hex");
+    while (check_index[2] < 4000 && !check_failed[2])
+      @(negedge lclk[2]);
+    check_drain(2);
+    apb_write(LANE_CTRL, 32'h0000_404F);
+    while (check_index[2] < 7000 && check_mode[2] == CHECK_DRAIN)
+      @(negedge lclk[2]);
+    if (check_mode[2] != CHECK_DRAIN || drain_step[2] != DRAIN_ZEROED)
+      fail("lane 2: muted stream not live at zero weight");
+
+    // configuration words that meet lane 2's start
+    lane_start_words();
+  endtask
+
+  // A source that stops after a number of beats, as a waiting stream would,
+  // and goes on with the rest of its vectors when resumed
+  logic [32:0] paused_beat [4];
+  int          paused_at   [4] = '{default: -1};
+
+  task automatic source_pause(int lane, string name, int beats);
+    source_load(lane, name, 1'b0);
+    paused_at[lane] = beats;
+    paused_beat[lane] = source_mem[lane][beats];
+    source_mem[lane][beats] = '0;
+  endtask
+
+  task automatic source_resume(int lane);
+    source_mem[lane][paused_at[lane]] = paused_beat[lane];
+    source_hold[lane] = 1'b1;
+  endtask
+
+  task automatic wait_accepted(int lane, int beats, string what);
+    realtime start = $realtime;
+    while (source_accepted[lane] < beats) begin
+      if ($realtime - start > 2000.0) begin
+        fail($sformatf("%s: lane %0d took %0d beats of %0d", what, lane, source_accepted[lane], beats));
+        return;
+      end
+      @(negedge bbclk);
+    end
+  endtask
+
+  // Lane 2 holds six beats, below a start level of 15, and waits (Ports and
+  // Registers, sections 1.1 and 4.2). A word that changes only another lane's
+  // field leaves it waiting, and reads back at once. A word that lowers the
+  // level starts it, and the stream carries the held beats first. A word that
+  // clears enable while it waits sends it to rest without a live slot and
+  // flushes the held beats, so the next start carries only the new stream.
+  // The slice is first cleared with zero beats: up to two beats that it holds
+  // when the lane stops are delivered at the next start (section 2.1), and
+  // zero beats show only as slots that are not live.
+  task automatic lane_start_words();
+    logic [31:0] readback;
+    check_mode[2] = CHECK_OFF;
+    zero_before_reset(4'b0100);
+    apb_write(LANE_CTRL, 32'h0000_400B);
+    poll_status(LANE_IDLE, 32'h0000_0400, 3000.0, "lane 2 idle before its start words");
+    source_stop(2);
+
+    source_pause(2, "short06", 6);
+    check_match(2, "short06.c0.hex");
+    apb_write(LANE_CTRL, 32'h0000_F00F);
+    wait_accepted(2, 6, "start level 15");
+    #400;
+    apb_expect(STATUS, 32'h0400_0400, '0, "lane 2 waiting below its start level");
+    apb_write(LANE_CTRL, 32'h0000_F80F);
+    readback_control(32'h0000_F80F, readback);
+    #400;
+    apb_expect(STATUS, 32'h0400_0400, '0, "lane 2 still waiting after a word for lane 3");
+    if (check_locked[2] || source_accepted[2] != 6)
+      fail($sformatf("lane 2 started below its start level, %0d beats taken", source_accepted[2]));
+    apb_write(LANE_CTRL, 32'h0000_200F);
+    readback_control(32'h0000_200F, readback);
+    source_resume(2);
+    wait_checks(4'b0100, 3000.0);
+    if (!check_locked[2])
+      fail("lane 2 did not start once its level was lowered");
+    apb_expect(STATUS, 32'h0400_0400, 32'h0400_0000, "lane 2 live after its level was lowered");
+
+    apb_write(LANE_CTRL, 32'h0000_200B);
+    poll_status(LANE_IDLE, 32'h0000_0400, 3000.0, "lane 2 idle after its stream");
+    source_stop(2);
+    source_pause(2, "short07", 6);
+    check_idle(2);
+    apb_write(LANE_CTRL, 32'h0000_F00F);
+    wait_accepted(2, 6, "start level 15 before a disable");
+    #400;
+    apb_write(LANE_CTRL, 32'h0000_F00B);
+    readback_control(32'h0000_F00B, readback);
+    poll_status(LANE_IDLE | 32'h0400_0000, 32'h0000_0400, 3000.0, "lane 2 at rest after a disable while waiting");
+    #200;
+    if (check_failed[2] || check_seen[2] == 0)
+      fail("lane 2 showed a live slot between its wait and its rest");
+    check_mode[2] = CHECK_OFF;
+    source_stop(2);
+    source_load(2, "short04", 1'b1);
+    check_match(2, "short04.c0.hex");
+    apb_write(LANE_CTRL, 32'h0000_200F);
+    wait_checks(4'b0100, 3000.0);
+    if (!check_locked[2])
+      fail("lane 2 did not start after its rest");
+  endtask
+
+  // ===========================================================================
   // Run
   // ===========================================================================
 
   initial begin : run
     #0;
     case (test_name)
-      "workload":      watchdog_ns = 20000.0;
-      "idle":          watchdog_ns = 10000.0;
-      "adapt":         watchdog_ns = 100000.0;
-      "adapt_gain":    watchdog_ns = 250000.0;
-      "capture_abort": watchdog_ns = 20000.0;
-      "apb_resets":    watchdog_ns = 30000.0;
-      "streams":       watchdog_ns = 20000.0;
+      "workload":        watchdog_ns = 20000.0;
+      "idle":            watchdog_ns = 10000.0;
+      "adapt":           watchdog_ns = 500000.0;
+      "adapt_gain":      watchdog_ns = 1200000.0;
+      "capture_abort":   watchdog_ns = 20000.0;
+      "apb_resets":      watchdog_ns = 30000.0;
+      "streams":         watchdog_ns = 20000.0;
+      "requests":        watchdog_ns = 60000.0;
+      "align_band":      watchdog_ns = 800000.0;
+      "align_no_signal": watchdog_ns = 1000000.0;
+      "align_reset":     watchdog_ns = 1200000.0;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
@@ -1344,14 +1988,18 @@
     endcase
     note($sformatf("test %s, lclk period %0.6f ns", test_name, lclk_period));
     case (test_name)
-      "workload":      test_workload();
-      "idle":          test_idle();
-      "adapt":         test_adapt();
-      "adapt_gain":    test_adapt_gain();
-      "capture_abort": test_capture_abort();
-      "apb_resets":    test_apb_resets();
-      "streams":       test_streams();
-      default:         ;
+      "workload":        test_workload();
+      "idle":            test_idle();
+      "adapt":           test_adapt();
+      "adapt_gain":      test_adapt_gain();
+      "capture_abort":   test_capture_abort();
+      "apb_resets":      test_apb_resets();
+      "streams":         test_streams();
+      "requests":        test_requests();
+      "align_band":      align_sequence("align_band");
+      "align_no_signal": test_align_no_signal();
+      "align_reset":     test_align_reset();
+      default:           ;
     endcase
     for (int n = 0; n < 4; n++)
       if (check_failed[n])
--- a/tests/cases/gen_top.py
+++ b/tests/cases/gen_top.py
@@ -295,6 +295,180 @@
 
 
 # ============================================================================
+# Alignment runs
+# ============================================================================
+
+# Signal level and loop of the alignment runs, unless a run gives its own.
+# The silence after each stream keeps a feedback delayed by up to 255
+# samples from wrapping onto signal.
+ALIGN_BEATS = 1056
+ALIGN_SILENCE = 320
+ALIGN_RMS = 0.3
+ALIGN_LOOP = 0.8
+ALIGN_LOOP_PHASE_DEG = 120.0
+ALIGN_MU = 4
+
+# Runs of each alignment test: chain, lag_min as written, signal band,
+# feedback delay in input samples, the stream left silent if any, and the
+# whole and fractional lag that the estimate must find. The comment gives
+# the d8 that the envelope parabola of release 1.0 found on the same capture.
+# The narrow-band run lies midway between two eighths, where the two best
+# matches differ by 48 in 2^20, so only exact sums and shifts give its d8.
+# The weak reference against a strong feedback gives another d8 if the two
+# powers share one shift. The reset test takes the lag window's ends: L* at
+# lag_min, L* at lag_min + 15 with lag_min above 240, and a delay just past
+# the window.
+ALIGN_TESTS = {
+    'align_band': (
+        dict(chain=0, lag_min=8, band=0.4, delay=20.3, seed=700, lag=20, d8=2),       # 1
+        dict(chain=1, lag_min=8, band=0.1, delay=20.0625, seed=710, lag=20, d8=0),    # 1
+    ),
+    'align_no_signal': (
+        dict(chain=0, lag_min=4, band=0.1, delay=12.4375, seed=720, rms=0.01, loop=20.0, lag=12, d8=3),    # 4
+        dict(chain=2, lag_min=5, band=0.1, delay=9.4, seed=705, silent='reference', lag=5, d8=0),
+        dict(chain=3, lag_min=200, band=0.4, delay=212.2, seed=706, silent='feedback', lag=200, d8=0),
+    ),
+    'align_reset': (
+        dict(chain=0, lag_min=3, band=0.4, delay=3.15, seed=701, lag=3, d8=1),        # 0
+        dict(chain=1, lag_min=250, band=0.1, delay=254.6, seed=702, lag=255, d8=-3),  # 0
+        dict(chain=3, lag_min=40, band=0.4, delay=55.6, seed=702, lag=55, d8=4),      # 0
+    ),
+}
+
+# Beats held at each table address in the sweep after a run
+SWEEP_HOLD = 4
+
+# Smallest change of one field of one table word that the sweep must show
+SWEEP_DELTA = 8
+
+
+def held_point(address):
+    # Mid-bin point of the address, as near the middle of its octant as the
+    # s16 square allows. The upper bins lie only near the diagonals.
+    sector, level = divmod(address, 16)
+    radius = np.sqrt((level + 0.5) * (1 << 27))
+    diagonal = 45.0 * (sector + 1) if sector % 2 == 0 else 45.0 * sector
+    for offset in np.arange(22.5, 0.0, -0.25):
+        angle = np.radians(diagonal - offset if sector % 2 == 0 else diagonal + offset)
+        i = int(round(radius * np.cos(angle)))
+        q = int(round(radius * np.sin(angle)))
+        inside = -32768 <= i <= 32767 and -32768 <= q <= 32767
+        if inside and model.envelope_address(i, q)[0] == address:
+            return i, q
+    raise AssertionError('no held point for address %d' % address)
+
+
+def table_sweep():
+    beats = []
+    for address in range(128):
+        beats += [held_point(address)] * SWEEP_HOLD
+    return beats
+
+
+def change_shown(out, carry_a, carry_b, n, k, low, high):
+    # A changed sector shows in the phases, and a changed weight only where
+    # the sequencer lets its group carry one
+    if k != out['k'][n]:
+        return True
+    if k % 2 == 0:
+        return (carry_a[n] and low != out['wl'][n]) or (carry_b[n] and high != out['wh'][n])
+    return (carry_a[n] and high != out['wh'][n]) or (carry_b[n] and low != out['wl'][n])
+
+
+def hidden_words(beats, words):
+    # Word fields whose change by SWEEP_DELTA leaves the RF-DAC stream as it
+    # is, found from the samples that read each word
+    out = model.lane(list(beats) + [(0, 0)] * TAIL, words)
+    ones = [1] * len(out['k'])
+    _, carry_a, _, carry_b = model.sequencer(out['k'], ones, ones)
+    readers = {}
+    for n, (i, q) in enumerate(zip(out['i'], out['q'])):
+        readers.setdefault(model.envelope_address(i, q)[0], []).append(n)
+
+    hidden = []
+    for address in range(128):
+        at = readers.get(address, [])
+        y_i = [out['i'][n] for n in at]
+        y_q = [out['q'][n] for n in at]
+        for field in range(4):
+            for delta in (SWEEP_DELTA, -SWEEP_DELTA):
+                changed = list(words)
+                word = list(changed[address])
+                word[field] += delta
+                changed[address] = tuple(word)
+                k, low, high = model.sample_path(y_i, y_q, changed)
+                if not any(change_shown(out, carry_a, carry_b, n, k[j], low[j], high[j]) for j, n in enumerate(at)):
+                    hidden.append((address, field, delta))
+    return hidden
+
+
+def alignment_signals(run):
+    ref = model.baseband(ALIGN_BEATS, band=run['band'], rms=run.get('rms', ALIGN_RMS), seed=run['seed'])
+    amplified = model.pa(complex_samples(ref + [(0, 0)] * ALIGN_SILENCE), a_sat=PA_SATURATION,
+                         pm_deg=PA_PHASE_DEG)
+    loop = run.get('loop', ALIGN_LOOP) * np.exp(1j * np.radians(ALIGN_LOOP_PHASE_DEG))
+    fb = model.feedback(amplified, run['delay'], loop, rate=1)[:ALIGN_BEATS]
+    silence = [(0, 0)] * ALIGN_BEATS
+    silent = run.get('silent')
+    return (silence if silent == 'reference' else ref), (silence if silent == 'feedback' else fb)
+
+
+def alignment_tests():
+    sweep = table_sweep()
+    write_beats('align_sweep', sweep)
+
+    for test, runs in ALIGN_TESTS.items():
+        words = [(ADAPT_START_LEVEL << 12) | 0xF, len(runs)]
+        for index, run in enumerate(runs):
+            name = '%s%d' % (test, index)
+            ref, fb = alignment_signals(run)
+            # a weak reference starts too quietly for the RF-DAC check to lock
+            silent_reference = run.get('silent') == 'reference'
+            lane_checked = not silent_reference and 'rms' not in run
+            write_beats(name + '_ref', ref)
+            write_beats(name + '_fb', fb)
+            if lane_checked:
+                write_expected(name + '_ref', 'c0', ref, model.unity_table(), False)
+
+            result = model.adapt(ref, fb, model.unity_acc(), run['lag_min'], ALIGN_MU)
+            found = (result['Lstar'], result['d8'])
+            assert found == (run['lag'], run['d8']), '%s: lag and d8 %s' % (name, found)
+            assert result['no_signal'] == ('silent' in run), name
+
+            # Every accumulator word after a run with a table update, else
+            # the ones that the LMS window reaches most
+            if result['no_signal']:
+                addresses = [0, 37, 90, 127]
+            elif test == 'align_band':
+                addresses = list(range(128))
+            else:
+                unity = model.unity_acc()
+                change = [abs(gi - unity[a][0]) + abs(gq - unity[a][1])
+                          for a, (gi, gq) in enumerate(result['acc'])]
+                addresses = sorted(sorted(range(128), key=lambda a: -change[a])[:8])
+
+            swept = test == 'align_band'
+            if swept:
+                hidden = hidden_words(sweep, result['words'])
+                assert not hidden, '%s: table fields hidden from the sweep %s' % (name, hidden[:8])
+                write_expected('%s_sweep' % name, 'a%d' % run['chain'], sweep, result['words'], False)
+
+            words += [(run['lag_min'] << 8) | (ALIGN_MU << 4) | run['chain'],
+                      0x5 if result['no_signal'] else 0x1,
+                      ((result['d8'] & 0xF) << 12) | result['Lstar'],
+                      ((result['ginv'][1] & 0xFFFF) << 16) | (result['ginv'][0] & 0xFFFF),
+                      len(addresses)]
+            for address in addresses:
+                gi, gq = result['acc'][address]
+                words += [(run['chain'] << 8) | address, gi & 0xFFFFFFFF, gq & 0xFFFFFFFF]
+            words.append(int(swept) | (int(silent_reference) << 1) | (int(not lane_checked) << 2))
+            print('%s: chain %d, lag_min %d, lag %d, d8 %d, ginv %s, no signal %s'
+                  % (name, run['chain'], run['lag_min'], result['Lstar'], result['d8'], result['ginv'],
+                     result['no_signal']))
+        write_lines('%s.expect.hex' % test, words)
+
+
+# ============================================================================
 # Main
 # ============================================================================
 
@@ -311,5 +485,6 @@
     capture_abort()
     adaptation()
     gain_runs()
+    alignment_tests()
     size = sum(os.path.getsize(os.path.join(OUTPUT, name)) for name in os.listdir(OUTPUT))
     print('%d files, %d bytes in %s' % (len(os.listdir(OUTPUT)), size, os.path.relpath(OUTPUT, ROOT)))
