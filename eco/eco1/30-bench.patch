diff -ruN a/tb/dtx_top_tb.sv b/tb/dtx_top_tb.sv
--- a/tb/dtx_top_tb.sv
+++ b/tb/dtx_top_tb.sv
@@ -10,10 +10,10 @@
   // Settings
   // ===========================================================================
 
-  localparam string CASES         = "tests/cases/top/";
   localparam int    SOURCE_DEPTH  = 2048;
   localparam int    EXPECT_DEPTH  = 16384;
   localparam int    WINDOW_CYCLES = 6000;
+  localparam real   RUN_LIMIT_NS  = 400000.0;
 
   // Register offsets
   localparam logic [11:0] ID         = 12'h000;
@@ -84,13 +84,17 @@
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
@@ -262,11 +266,11 @@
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
 
@@ -295,6 +299,19 @@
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
@@ -336,6 +353,13 @@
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
@@ -729,6 +753,17 @@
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
 
@@ -838,6 +873,7 @@
 
     // capture from the first accepted beat after the start
     apb_write(ADAPT_CMD, 32'h1);
+    start_cycle = bb_cycle;
     poll_status(BUSY | STATE, BUSY | 32'h4, 200.0, "capture waiting for its first beat");
 
     // requests while the run waits for its first beat
@@ -852,6 +888,7 @@
     source_load(chain, "adapt_ref", 1'b1);
     feedback_load(chain, "adapt_fb");
     check_match(chain, "adapt_ref.c0.hex");
+    capture_armed = 1'b1;
 
     // the table update then goes to an idle lane
     while (check_index[chain] < 12 * (source_length[chain] + 4) && !check_failed[chain])
@@ -879,14 +916,15 @@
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
     if (state != 3'd6)
       fail($sformatf("adaptation run ended in engine state %0d", state));
     wait_irq(200.0, "adaptation run");
+    report_run_length("adaptation run");
     poll_status(BUSY | STATE, '0, 200.0, "engine idle after done");
     apb_expect(IRQ_STATUS, '1, IRQ_DONE, "done alone");
 
@@ -967,7 +1005,7 @@
       feedback_load(chain, $sformatf("gain_fb%0d", run));
       check_match(chain, $sformatf("gain_ref%0d.c0.hex", adapt_words[at + 1]));
 
-      wait_irq(80000.0, $sformatf("gain run %0d", run));
+      wait_irq(RUN_LIMIT_NS, $sformatf("gain run %0d", run));
       poll_status(BUSY | STATE, '0, 200.0, "engine idle after the gain run");
       apb_expect(IRQ_STATUS, '1, adapt_words[at + 2], $sformatf("interrupts of gain run %0d", run));
       apb_write(IRQ_STATUS, '1);
@@ -1005,6 +1043,226 @@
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
+  task automatic align_finish(int at, int chain, string name);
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
+    align_finish(first, 0, "align_reset0");
+
+    // ALIGN during the estimate shows run A's value, then run B's at once
+    apb_read(ALIGN, previous);
+    align_start(second, 1, "align_reset1");
+    align_capture("align_reset1");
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
+    align_finish(third, 3, "align_reset2");
+  endtask
+
+  // ===========================================================================
   // Captures cut short
   // ===========================================================================
 
@@ -1330,13 +1588,16 @@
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
+      "align_band":      watchdog_ns = 800000.0;
+      "align_no_signal": watchdog_ns = 1000000.0;
+      "align_reset":     watchdog_ns = 1200000.0;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
@@ -1344,14 +1605,17 @@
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
+      "align_band":      align_sequence("align_band");
+      "align_no_signal": test_align_no_signal();
+      "align_reset":     test_align_reset();
+      default:           ;
     endcase
     for (int n = 0; n < 4; n++)
       if (check_failed[n])
diff -ruN a/tests/cases/gen_top.py b/tests/cases/gen_top.py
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
