// =============================================================================
//  dtx_lane_tb.sv    Self-checking lane testbench against model vectors
// =============================================================================

`define WAIT_BB(CONDITION, BOUND, WHAT)       \
  begin                                       \
    int waited;                               \
    waited = 0;                               \
    while (!(CONDITION)) begin                \
      step_bb();                              \
      waited++;                               \
      if (waited > (BOUND)) abort(WHAT);      \
    end                                       \
  end

// READY is read between edges, so the transfer takes place at the next edge
`define HANDSHAKE_BB(READY, BOUND, WHAT)      \
  begin                                       \
    `WAIT_BB(READY === 1'b1, BOUND, WHAT)     \
    step_bb();                                \
  end

module dtx_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  //  Settings
  // ===========================================================================
  localparam int    NUM_PATHS       = 2;
  localparam string CASES           = "tests/cases/lane/";
  localparam int    MAX_WORDS       = 40000;
  localparam int    MAX_BEATS       = 1100;
  localparam int    MAX_WRITES      = 130;
  localparam int    HISTORY         = 64;

  // Shared with the vector generator
  localparam int    TAIL_BEATS      = 20;
  localparam int    RESET_TRIGGER   = 1200;
  localparam int    TABLE_SETTLE    = 300;
  localparam int    MIN_CROSSINGS   = 20;
  localparam int    START_LEVELS[6] = '{3, 7, 10, 13, 15, 1};

  // Response bounds, in bbclk cycles unless named otherwise
  localparam int    ZERO_LCLK       = 48;     // reset to zero weights, lclk cycles
  localparam int    LRST_READY      = 6;      // lrst_n low to bb_tready low
  localparam int    LRST_SEEN       = 12;     // lrst_n low to sts_lrst high
  localparam int    RECOVERY        = 110;    // reset released to cfg_ready high, a live lane drains first
  localparam int    HANDSHAKE       = 120;    // table or configuration write
  localparam int    CFG_SPACING     = 8;      // one configuration transfer to the next, valid held
  localparam int    TW_SPACING      = 10;     // one table transfer to the next, lane awake
  localparam int    TW_SPACING_IDLE = 11;     // the same, lane idle
  localparam int    FILL_START      = 40;
  localparam int    FILL_END        = 400;
  localparam int    IDLE_ENTRY      = 600;
  localparam int    WAKE            = 40;
  localparam int    CFG_WITHHELD    = 300;
  localparam int    PAUSE           = 12;     // source pause before a reset
  localparam int    IDLE_HOLD       = 2000;
  localparam int    TAIL_LIMIT      = 400;    // lclk cycles for the stream to come to rest after a cut

  // Latency at the RF-DAC pins, lclk edges (Ports and Registers, section 1.6)
  localparam int    READ_TO_PINS    = 13;
  localparam int    SLOT_GRID       = 4;
  localparam int    SLOT_OFFSET     = 3;
  localparam int    RESTART_READY   = 240;
  localparam int    RESTART_DRAIN   = 295;    // first start after the lclk domain leaves reset, less D
  localparam int    RELEASE_HOLD    = 12;     // earliest exit from reset, less the bbclk cycles
  localparam int    CFG_START_MIN   = 43;
  localparam int    CFG_START_MAX   = 55;
  localparam int    BEAT_START_BASE = 48;     // plus floor(r)
  localparam int    BEAT_START_TOP  = 59;     // plus ceil(r)

  localparam int    RESTARTS        = 10;
  localparam int    RACES           = 48;
  localparam int    RACE_SETTLE     = 40;
  localparam string RACE_BURST      = "levels_1";
  localparam int    CUT_AMPLITUDES[4] = '{2000, 6500, 13000, 20000};
  localparam int    CUT_SETTLED     = 48;     // steady samples before the disabling word
  localparam int    CUT_BEATS       = 400;
  localparam int    EDGE_RING       = 64;
  localparam real   WATCHDOG_NS     = 100000.0;
  localparam real   SKEW_NS         = 0.05;

  localparam logic [29:0] IDLE_SAMPLE = {3'd0, 12'd0, 3'd1, 12'd0};

  typedef enum int {CMP_OFF, CMP_ZERO, CMP_QUIET, CMP_ARMED, CMP_LOCKED, CMP_TAIL, CMP_DONE} compare_state_t;
  typedef enum int {MUTE_OFF, MUTE_GOING_ON, MUTE_ON, MUTE_GOING_OFF} mute_mode_t;
  typedef enum int {CUT_OFF, CUT_SETTLING, CUT_STEADY, CUT_LIVE, CUT_REST} cut_watch_t;

  // ===========================================================================
  //  Clocks
  // ===========================================================================
  localparam real   LCLK_FAST_NS    = 0.625;      // 1.6 GHz, fast end of the LO range
  localparam real   LCLK_SLOW_NS    = 0.678168;   // 1.47456 GHz, slow end
  localparam real   BBCLK_NS        = 2.034505;   // 491.52 MHz at every LO rate
  localparam real   BBCLK_SLIP      = 1.001;

  logic lclk  = 1'b0;
  logic bbclk = 1'b0;
  real  lclk_period_ns  = LCLK_SLOW_NS;
  real  bbclk_period_ns = BBCLK_NS * BBCLK_SLIP;

  // Each edge is placed from its ideal time, because the simulator rounds
  // every delay to 1 ps and a half period of 0.3125 ns would otherwise run
  // lclk at 0.626 ns.
  real  lclk_edge_ns    = 0.0;
  real  bbclk_edge_ns   = 0.287;

  // bbclk runs 0.1% slow, so at the slow end, where three lclk periods
  // equal one bbclk period, the phase between the two still sweeps a whole
  // lclk period about every 330 bbclk cycles. +lclk_end=other runs lclk at
  // the end of the range away from +period_ns.
  initial begin : clocks
    real   period_ns;
    string lclk_end;
    if ($value$plusargs("period_ns=%f", period_ns)) lclk_period_ns = period_ns;
    if ($value$plusargs("lclk_end=%s", lclk_end)) begin
      if (lclk_end != "other") abort({"unknown lclk_end ", lclk_end});
      lclk_period_ns = (lclk_period_ns - LCLK_FAST_NS < LCLK_SLOW_NS - lclk_period_ns) ? LCLK_SLOW_NS : LCLK_FAST_NS;
    end
    fork
      forever begin
        lclk_edge_ns += lclk_period_ns / 2.0;
        #(lclk_edge_ns - $realtime);
        lclk = ~lclk;
      end
      forever begin
        bbclk_edge_ns += bbclk_period_ns / 2.0;
        #(bbclk_edge_ns - $realtime);
        bbclk = ~bbclk;
      end
    join
  end

  // Windows that move with r, the bbclk period over the lclk period. The
  // lclk domain leaves reset D cycles after the release edge, at the first
  // multiple of 4 at or after its earliest exit, which lies between
  // 12 + floor(2r) and 12 + floor(3r).
  real ratio;
  int  restart_early;
  int  restart_late;
  int  beat_start_min;
  int  beat_start_max;
  int  slow_spacing;

  function automatic int next_slot(int cycle);
    return (cycle + SLOT_GRID - 1) / SLOT_GRID * SLOT_GRID;
  endfunction

  function automatic void set_windows();
    ratio          = bbclk_period_ns / lclk_period_ns;
    restart_early  = RESTART_DRAIN + next_slot(RELEASE_HOLD + int'($floor(2.0 * ratio)));
    restart_late   = RESTART_DRAIN + next_slot(RELEASE_HOLD + int'($floor(3.0 * ratio)));
    beat_start_min = BEAT_START_BASE + int'($floor(ratio));
    beat_start_max = BEAT_START_TOP + int'($ceil(ratio));

    // Beats of the slow source come further apart than the longest start
    slow_spacing = int'($floor(beat_start_max / ratio)) + 1;
  endfunction

  // ===========================================================================
  //  Design under test
  // ===========================================================================
  logic                     lrst_n          = 1'b0;
  logic                     bbrst_n         = 1'b0;
  logic [31:0]              bb_tdata        = '0;
  logic                     bb_tvalid       = 1'b0;
  wire                      bb_tready;
  logic                     tw_valid        = 1'b0;
  logic [6:0]               tw_addr         = '0;
  logic [63:0]              tw_data         = '0;
  wire                      tw_ready;
  logic                     cfg_valid       = 1'b0;
  logic [15:0]              cfg_data        = '0;
  wire                      cfg_ready;
  wire                      sts_cfg_pending;
  wire                      sts_lrst;
  wire                      sts_idle;
  wire                      sts_live;
  wire                      sts_fill;
  wire                      sts_underflow;
  wire [3*NUM_PATHS-1:0]    dac_phase_a;
  wire [12*NUM_PATHS-1:0]   dac_weight_a;
  wire [3*NUM_PATHS-1:0]    dac_phase_b;
  wire [12*NUM_PATHS-1:0]   dac_weight_b;
  logic [15:0]              scan_in         = '0;
  wire  [15:0]              scan_out;
  logic                     scan_en         = 1'b0;
  logic                     test_mode       = 1'b0;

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
  //  Reporting
  // ===========================================================================
  int errors   = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    if (errors <= 25) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Windows seen at the ports, by name, printed at the end of the run
  longint window_low   [string];
  longint window_high  [string];
  int     window_count [string];

  function automatic void observe(string name, longint value);
    if (!window_count.exists(name)) begin
      window_low[name]   = value;
      window_high[name]  = value;
      window_count[name] = 0;
    end
    if (value < window_low[name]) window_low[name] = value;
    if (value > window_high[name]) window_high[name] = value;
    window_count[name]++;
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    foreach (window_count[name])
      $display("window %-30s %6d %6d  (%0d seen)", name, window_low[name], window_high[name], window_count[name]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void abort(string message);
    fail(message);
    finish_run();
  endfunction

  // The sequence drives and reads the lane a little after each edge, because
  // some simulators turn nonblocking assignments in initial blocks into
  // blocking ones.
  task automatic step_bb();
    @(posedge bbclk);
    #(SKEW_NS);
  endtask

  task automatic step_l();
    @(posedge lclk);
    #(SKEW_NS);
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    abort("watchdog: the run did not finish");
  end

  // ===========================================================================
  //  Samples
  // ===========================================================================
  function automatic logic [29:0] dac_sample(int path);
    return {dac_phase_a[3*path +: 3], dac_weight_a[12*path +: 12],
            dac_phase_b[3*path +: 3], dac_weight_b[12*path +: 12]};
  endfunction

  function automatic logic [29:0] muted(logic [29:0] sample);
    return {sample[29:27], 12'd0, sample[14:12], 12'd0};
  endfunction

  function automatic bit has_weight(logic [29:0] sample);
    return (|sample[26:15]) || (|sample[11:0]);
  endfunction

  function automatic string show(logic [29:0] sample);
    return $sformatf("A %0d/%0d B %0d/%0d", sample[29:27], sample[26:15], sample[14:12], sample[11:0]);
  endfunction

  function automatic logic [15:0] cfg_word(bit enable, bit mute, bit conj, int start_level);
    logic [3:0] level;
    level = start_level[3:0];
    return {8'd0, level, 1'b0, conj, mute, enable};
  endfunction

  // ===========================================================================
  //  Vectors
  // ===========================================================================
  logic [31:0] expected   [0:MAX_WORDS-1];
  logic [31:0] beats_next [0:MAX_BEATS];
  logic [71:0] writes     [0:MAX_WRITES];
  int          next_count = 0;
  int          write_count = 0;

  function automatic int load_beats(string name);
    beats_next[0] = '0;
    $readmemh({CASES, name, ".beats.hex"}, beats_next);
    if (beats_next[0] === 'x || beats_next[0] == 0 || beats_next[0] > MAX_BEATS)
      abort($sformatf("no usable beats for %s", name));
    return beats_next[0];
  endfunction

  function automatic void load_writes(string name);
    writes[0] = '0;
    $readmemh({CASES, name, ".tw.hex"}, writes);
    if (writes[0] === 'x || writes[0] == 0 || writes[0] > MAX_WRITES)
      abort($sformatf("no usable table writes for %s", name));
    write_count = int'(writes[0]);
  endfunction

  // ===========================================================================
  //  RF-DAC stream checks
  // ===========================================================================
  compare_state_t cmp_state    = CMP_OFF;
  mute_mode_t     mute_mode    = MUTE_OFF;
  string          cmp_name     = "";
  bit             cmp_failed   = 1'b0;
  int             exp_count    = 0;
  int             exp_versions = 1;
  int             exp_first    = 0;
  int             cmp_index    = 0;
  int             cmp_version [NUM_PATHS];
  int             cmp_issued   = 0;
  int             cmp_floor    = 0;
  int             tail_left    = 0;
  int             rate_from    = 0;
  int             rate_to      = 0;
  longint         lclk_cycle   = 0;
  longint         rate_cycle [2];
  int             rate_index [2];
  real            rate_time  [2];
  bit             rate_seen  [2];
  int             single_moves [NUM_PATHS];
  int             double_moves [NUM_PATHS];
  logic [29:0]    history [HISTORY];
  int             history_count = 0;
  logic [29:0]    previous      = IDLE_SAMPLE;
  bit             dac_watch     = 1'b0;
  bit             tail_cut      = 1'b0;
  int             tail_edges    = 0;

  // Edge times, the lclk release and the transfers that a start is timed from
  real            edge_ns [EDGE_RING];
  real            version_from_ns [MAX_WRITES + 1];
  longint         version_from_edge [MAX_WRITES + 1];
  longint         release_cycle   = 0;
  int             lrst_high       = 0;
  bit             release_start   = 1'b0;
  int             release_beats   = 0;
  longint         release_cfg     = -1;
  longint         beat_cycle [int];
  int             stream_beats    = 0;
  bit             beat_window     = 1'b0;
  longint         start_cfg       = -1;
  bit             start_window    = 1'b0;

  initial begin
    for (int n = 0; n < 2; n++) begin
      rate_cycle[n] = 0;
      rate_index[n] = 0;
      rate_time[n]  = 0.0;
      rate_seen[n]  = 1'b0;
    end
    for (int path = 0; path < NUM_PATHS; path++) begin
      single_moves[path] = 0;
      double_moves[path] = 0;
      cmp_version[path]  = 0;
    end
    for (int n = 0; n < HISTORY; n++) history[n] = IDLE_SAMPLE;
    for (int n = 0; n < EDGE_RING; n++) edge_ns[n] = 0.0;
    for (int n = 0; n <= MAX_WRITES; n++) version_from_ns[n] = 1.0e30;
  end

  function automatic logic [29:0] expect_at(int index, int version);
    return expected[2 + index * exp_versions + version][29:0];
  endfunction

  // A bbclk process can run before the lclk one at a shared edge, which
  // then counts as at or before the transfer
  function automatic longint edges_so_far();
    if (lclk === 1'b1 && $realtime - edge_ns[lclk_cycle % EDGE_RING] > lclk_period_ns / 2.0) return lclk_cycle + 1;
    return lclk_cycle;
  endfunction

  // Sample 0 of a burst is taken at edge s0, counted like the release edge
  function automatic void check_start(longint s0);
    longint offset;
    int     least;
    offset = s0 - release_cycle;
    least  = cfg_bb[7:4] < 2 ? 2 : int'(cfg_bb[7:4]);
    observe("release_to_start_mod4", offset % SLOT_GRID);
    if (offset % SLOT_GRID != SLOT_OFFSET)
      fail($sformatf("%s: first sample taken %0d edges after the lclk release, off its slot grid",
                     cmp_name, offset));

    if (release_start) begin
      longint ready;
      release_start = 1'b0;
      ready = release_cfg;
      if (beat_cycle.exists(release_beats + least - 1) && beat_cycle[release_beats + least - 1] > ready)
        ready = beat_cycle[release_beats + least - 1];
      if (release_cfg >= 0 && beat_cycle.exists(release_beats + least - 1) && ready <= release_cycle + RESTART_READY) begin
        observe("release_to_start_ready_early", offset);
        if (offset > restart_early) observe("release_to_start_later_slot", offset);
        observe("release_to_ready", ready - release_cycle);
        if (offset < restart_early || offset > restart_late || (offset - restart_early) % SLOT_GRID != 0)
          fail($sformatf("%s: first sample %0d edges after the lclk release, ready at %0d", cmp_name, offset,
                         ready - release_cycle));
      end else begin
        observe("release_to_start_ready_late", offset);
        if (offset < restart_early)
          fail($sformatf("%s: first sample %0d edges after the lclk release", cmp_name, offset));
      end
    end

    if (beat_window) begin
      longint after;
      after = s0 - beat_cycle[stream_beats + least - 1];
      observe("beat_to_start", after);
      if (after < beat_start_min || after > beat_start_max)
        fail($sformatf("%s: first sample %0d edges after the beat that met start level %0d", cmp_name, after, least));
    end

    if (start_window) begin
      longint after;
      start_window = 1'b0;
      after = s0 - start_cfg;
      observe("word_to_start", after);
      if (after < CFG_START_MIN || after > CFG_START_MAX)
        fail($sformatf("%s: first sample %0d edges after the configuration word that allowed the start", cmp_name, after));
    end
  endfunction

  function automatic void try_lock(logic [29:0] sample, int path);
    logic [29:0] want;
    want = expect_at(exp_first, 0);
    if (sample !== want || exp_first % 2 != path) begin
      fail($sformatf("%s: first weighted sample %s on path %0d, expected %s (sample %0d, path %0d)",
                     cmp_name, show(sample), path, show(want), exp_first, exp_first % 2));
      cmp_failed = 1'b1;
      cmp_state  = CMP_OFF;
      return;
    end

    // Samples before the first weight are checked from the history
    for (int back = 1; back <= exp_first && back <= HISTORY && back <= history_count; back++) begin
      logic [29:0] seen;
      seen = history[(history_count - back) % HISTORY];
      if (seen !== expect_at(exp_first - back, 0))
        fail($sformatf("%s sample %0d: expected %s, seen %s", cmp_name, exp_first - back,
                       show(expect_at(exp_first - back, 0)), show(seen)));
    end
    cmp_index = exp_first + 1;
    cmp_state = CMP_LOCKED;
    check_start(lclk_cycle - exp_first / NUM_PATHS);
  endfunction

  function automatic void compare(logic [29:0] sample);
    int path;
    int found;
    int first;
    int last;
    path  = cmp_index % NUM_PATHS;
    found = -1;
    first = (cmp_version[path] > cmp_floor) ? cmp_version[path] : cmp_floor;
    last  = (cmp_issued < exp_versions - 1) ? cmp_issued : exp_versions - 1;

    // A sample read from the table before a write's transfer keeps the old word
    while (last > 0 && version_from_ns[last] > edge_ns[(lclk_cycle - READ_TO_PINS) % EDGE_RING]) last--;

    // A table write moves each path from one version to a later one, never back
    for (int version = first; version <= last && found < 0; version++) begin
      logic [29:0] want;
      want = expect_at(cmp_index, version);
      case (mute_mode)
        MUTE_OFF:       if (sample === want) found = version;
        MUTE_ON:        if (sample === muted(want)) found = version;
        MUTE_GOING_ON:
          if (sample === want) found = version;
          else if (sample === muted(want)) begin
            found     = version;
            mute_mode = MUTE_ON;
          end
        MUTE_GOING_OFF:
          if (sample === muted(want)) found = version;
          else if (sample === want) begin
            found     = version;
            mute_mode = MUTE_OFF;
          end
      endcase
    end

    if (found > cmp_version[path])
      observe("table_read_new_after_write", lclk_cycle - READ_TO_PINS - version_from_edge[found]);
    if (found < 0)
      fail($sformatf("%s sample %0d: expected %s, seen %s", cmp_name, cmp_index,
                     show(mute_mode == MUTE_ON ? muted(expect_at(cmp_index, first)) : expect_at(cmp_index, first)),
                     show(sample)));
    else
      cmp_version[path] = found;

    cmp_index++;
    for (int n = 0; n < 2; n++)
      if (!rate_seen[n] && cmp_index >= (n == 0 ? rate_from : rate_to)) begin
        rate_seen[n]  = 1'b1;
        rate_cycle[n] = lclk_cycle;
        rate_index[n] = cmp_index;
        rate_time[n]  = $realtime;
      end
    if (cmp_index == exp_count) cmp_state = CMP_DONE;
  endfunction

  function automatic void check_sample(logic [29:0] sample, int path);
    logic [2:0] phase_a;
    logic [2:0] phase_b;
    bit         switch_a;
    bit         switch_b;

    if ($isunknown(sample)) begin
      fail($sformatf("unknown RF-DAC output on path %0d", path));
      return;
    end

    // Group rule: A even, B odd and adjacent, a group switches only at zero weight
    phase_a  = sample[29:27];
    phase_b  = sample[14:12];
    switch_a = phase_a != previous[29:27];
    switch_b = phase_b != previous[14:12];
    if (phase_a[0] != 1'b0 || phase_b[0] != 1'b1 || (phase_b != phase_a + 3'd1 && phase_b != phase_a - 3'd1))
      fail($sformatf("path %0d: phases %0d and %0d break the group rule", path, phase_a, phase_b));
    if (switch_a && sample[26:15] != 0)
      fail($sformatf("path %0d: group A moved %0d to %0d with weight %0d", path, previous[29:27], phase_a, sample[26:15]));
    if (switch_b && sample[11:0] != 0)
      fail($sformatf("path %0d: group B moved %0d to %0d with weight %0d", path, previous[14:12], phase_b, sample[11:0]));

    case (cmp_state)
      CMP_ZERO:
        if (sample !== IDLE_SAMPLE) fail($sformatf("path %0d: %s while the lane must be at rest", path, show(sample)));
      CMP_ARMED:
        if (has_weight(sample)) try_lock(sample, path);
      CMP_LOCKED: begin
        if (switch_a != switch_b) single_moves[path]++;
        if (switch_a && switch_b) double_moves[path]++;
        compare(sample);
      end
      // Samples still live go on with the stream, weighted or not, and the
      // first one at rest ends it
      CMP_TAIL: begin
        logic [29:0] want;
        want = (cmp_index < exp_count) ? expect_at(cmp_index, cmp_version[path]) : IDLE_SAMPLE;
        if (!tail_cut && (cmp_index >= exp_count || (sample !== want && sample !== muted(want)))) begin
          if (sample === IDLE_SAMPLE) begin
            tail_cut = 1'b1;
            observe("cut_to_rest", tail_edges + 1);
          end
          else fail($sformatf("%s sample %0d: %s after the stream was cut, expected %s or rest",
                              cmp_name, cmp_index, show(sample), show(muted(want))));
        end else if (tail_cut && sample !== IDLE_SAMPLE) begin
          fail($sformatf("%s sample %0d: %s after the stream came to rest", cmp_name, cmp_index, show(sample)));
        end
        cmp_index++;
      end
      CMP_QUIET, CMP_DONE:
        if (sample !== IDLE_SAMPLE) fail($sformatf("path %0d: %s where phases 0 and 1 at zero weight are due", path, show(sample)));
      default: ;
    endcase

    history[history_count % HISTORY] = sample;
    history_count++;
    previous = sample;
  endfunction

  // The release edge is the second rising edge at which lrst_n is high
  always @(posedge lclk) begin
    lclk_cycle++;
    edge_ns[lclk_cycle % EDGE_RING] = $realtime;
    lrst_high = (lrst_n === 1'b1) ? lrst_high + 1 : 0;
    if (lrst_high == 2) begin
      release_cycle = lclk_cycle;
      release_start = 1'b1;
      release_beats = beats_accepted;
      release_cfg   = -1;
    end
    if (dac_watch) begin
      for (int path = 0; path < NUM_PATHS; path++) check_sample(dac_sample(path), path);
      if (cmp_state == CMP_TAIL) begin
        tail_left--;
        tail_edges++;
        if (tail_left <= 0 && tail_cut) cmp_state = CMP_ZERO;
        else if (tail_edges > TAIL_LIMIT) begin
          fail($sformatf("%s: the stream did not come to rest after the cut", cmp_name));
          cmp_state = CMP_ZERO;
        end
      end
      if (errors > 60) abort("too many errors");
    end
  end

  // ===========================================================================
  //  Disable checks
  // ===========================================================================
  cut_watch_t  cut_watch     = CUT_OFF;
  logic [29:0] cut_steady    = IDLE_SAMPLE;
  int          cut_amplitude = 0;
  bit          cut_conj      = 1'b0;
  int          cut_run       = 0;
  int          cut_live      = 0;
  int          cut_rest      = 0;
  int          cut_index     = 0;
  bit          cut_failed    = 1'b0;

  // Beat {i = a, q = a + 1} through unity tables, upper half of octant 1
  function automatic logic [11:0] octant_one_weight(int amplitude);
    int weight;
    weight = ((amplitude * 23170) >> 14) >> 4;
    return 12'(weight > 4095 ? 4095 : weight);
  endfunction

  // One message for each attempt is enough
  function automatic void cut_fail(string message);
    if (!cut_failed)
      fail($sformatf("cut of a = %0d, conj %0d, sample %0d after the weights fell: %s", cut_amplitude, cut_conj, cut_index, message));
    cut_failed = 1'b1;
  endfunction

  // Once the weights fall, every live sample still in flight keeps phases 2
  // and 1, and the first sample at rest ends the burst for good.
  function automatic void check_cut(logic [29:0] sample);
    case (cut_watch)
      CUT_SETTLING: begin
        cut_run = (sample === cut_steady) ? cut_run + 1 : 0;
        if (cut_run >= CUT_SETTLED) cut_watch = CUT_STEADY;
      end
      CUT_STEADY:
        if (sample === muted(cut_steady)) begin
          cut_watch = CUT_LIVE;
          cut_live  = 1;
        end else if (sample === IDLE_SAMPLE) begin
          cut_watch = CUT_REST;
        end else if (sample !== cut_steady) begin
          cut_fail($sformatf("%s in the steady stream, expected %s", show(sample), show(cut_steady)));
        end
      CUT_LIVE:
        if (sample === muted(cut_steady)) cut_live++;
        else if (sample === IDLE_SAMPLE) cut_watch = CUT_REST;
        else cut_fail($sformatf("%s, expected %s or rest", show(sample), show(muted(cut_steady))));
      CUT_REST:
        if (sample === muted(cut_steady))
          cut_fail($sformatf("%s after %0d samples with phases 0 and 1, so live samples left octant 1", show(sample), cut_rest));
        else if (sample !== IDLE_SAMPLE)
          cut_fail($sformatf("%s after the burst came to rest", show(sample)));
      default: ;
    endcase
    if (cut_watch == CUT_REST) cut_rest++;
    if (cut_watch >= CUT_LIVE) cut_index++;
  endfunction

  always @(posedge lclk) begin
    if (dac_watch && cut_watch != CUT_OFF)
      for (int path = 0; path < NUM_PATHS; path++) check_cut(dac_sample(path));
  end

  // ===========================================================================
  //  Baseband source
  // ===========================================================================
  logic [31:0] beats [0:MAX_BEATS];
  int          src_count     = 0;
  int          src_index     = 0;
  int          src_limit     = 0;
  bit          src_gaps      = 1'b0;
  int          src_spacing   = 0;
  int          src_since     = 0;
  bit          src_exhausted = 1'b0;
  bit          src_switch    = 1'b0;
  int          next_limit    = 0;
  bit          next_gaps     = 1'b0;
  int          beats_accepted = 0;
  real         tw_taken_ns    = 0.0;
  real         cfg_taken_ns   = 0.0;
  logic [15:0] gap_lfsr      = 16'hb5e3;

  initial for (int n = 0; n <= MAX_BEATS; n++) beats[n] = '0;

  // A restart during a reset of the lane replaces the held beat without a
  // handshake, since the lane is not taking beats then.
  always @(posedge bbclk) begin
    bit transfer;
    bit present;
    transfer = bb_tvalid === 1'b1 && bb_tready === 1'b1;
    present  = !bb_tvalid || transfer;
    if (transfer) begin
      beat_cycle[beats_accepted] = edges_so_far();
      src_index++;
      beats_accepted++;
      if (src_index == src_count) src_exhausted = 1'b1;
    end
    src_since = transfer ? 0 : src_since + 1;
    gap_lfsr = {gap_lfsr[14:0], gap_lfsr[15] ^ gap_lfsr[13] ^ gap_lfsr[12] ^ gap_lfsr[10]};

    if (src_switch) begin
      src_switch = 1'b0;
      for (int n = 0; n <= next_count; n++) beats[n] = beats_next[n];
      src_count     = next_count;
      src_limit     = next_limit;
      src_gaps      = next_gaps;
      src_index     = 0;
      src_exhausted = 1'b0;
      present       = 1'b1;
    end

    if (present) begin
      if (src_index < src_count && src_index < src_limit && !(src_gaps && gap_lfsr[1:0] == 2'b00) && src_since >= src_spacing) begin
        bb_tvalid <= 1'b1;
        bb_tdata  <= beats[src_index + 1];
      end else begin
        bb_tvalid <= 1'b0;
      end
    end
  end

  // ===========================================================================
  //  bbclk port rules
  // ===========================================================================
  bit          bb_watch          = 1'b0;
  int          bb_low_edges      = 0;
  int          lrst_events       = 0;
  int          lrst_events_seen  = 0;
  bit          cfg_needed        = 1'b0;
  int          reset_edges       = 0;
  int          block_from        = 0;
  int          cfg_phase         = 0;
  bit          cfg_awake         = 1'b0;
  int          cfg_edges         = 0;
  bit          cfg_after_reset   = 1'b0;
  int          cfg_completed     = 0;
  int          cfg_accept_edges  = 1000;
  logic [15:0] cfg_bb            = '0;
  int          recovery_edges    = -1;
  int          recovery_bound    = 0;
  string       recovery_kind     = "power_up";
  int          lrst_low_edges    = -1;
  logic        lrst_seen_before  = 1'b0;
  bit          fill_due          = 1'b0;
  bit          fill_seen         = 1'b0;
  int          uf_pulses         = 0;
  bit          uf_window         = 1'b0;
  bit          uf_forbid         = 1'b0;
  bit          uf_flushed        = 1'b0;
  bit          live_forbidden    = 1'b0;

  // Awake and out of reset on both sides, the lclk side D cycles after its release
  function automatic bit awake_now();
    return sts_idle === 1'b0 && sts_lrst === 1'b0 && bbrst_n && lrst_high >= 2
           && edges_so_far() - release_cycle > restart_late - RESTART_DRAIN;
  endfunction

  function automatic bit idle_now();
    return sts_idle === 1'b1 && sts_lrst === 1'b0 && bbrst_n && lrst_high >= 2 && cfg_phase == 0;
  endfunction

  function automatic void start_reset_window(int from);
    if (!cfg_needed || block_from - reset_edges > from) begin
      reset_edges = 0;
      block_from  = from;
    end
    cfg_needed      = 1'b1;
    cfg_after_reset = 1'b0;
  endfunction

  always @(posedge bbclk) begin
    if (bb_watch) begin
      if ($isunknown({bb_tready, tw_ready, cfg_ready, sts_cfg_pending, sts_lrst, sts_idle, sts_live, sts_fill, sts_underflow}))
        fail("unknown value on a bbclk output");

      // Reset windows
      if (bbrst_n && bb_low_edges > 0) begin
        recovery_edges = 0;
        recovery_bound = RECOVERY;
        recovery_kind  = bb_low_edges >= 16 ? "bbrst_held" : "bbrst_pulse";
      end
      if (lrst_seen_before && !sts_lrst) begin
        recovery_edges = 0;
        recovery_bound = RECOVERY;
        recovery_kind  = "lrst";
        if (lrst_n === 1'b1) observe("release_to_sts_lrst_low", edges_so_far() - release_cycle);
      end
      if (lrst_low_edges >= 0) begin
        lrst_low_edges++;
        if (sts_lrst === 1'b1 && !lrst_seen_before) begin
          observe("lrst_n_low_to_sts_lrst", lrst_low_edges);
          lrst_low_edges = -1;
        end
      end
      lrst_seen_before = sts_lrst;
      bb_low_edges = bbrst_n ? 0 : bb_low_edges + 1;
      if (bb_low_edges == 1) begin
        start_reset_window(1);
        fill_due  = 1'b1;
        fill_seen = 1'b0;
      end
      if (sts_fill) fill_seen = 1'b1;
      else if (fill_seen) fill_due = 1'b0;
      if (lrst_events != lrst_events_seen) begin
        lrst_events_seen = lrst_events;
        lrst_low_edges   = 0;
        start_reset_window(LRST_READY);
      end
      if (cfg_needed) reset_edges++;

      // Configuration handshake
      if (cfg_valid && cfg_ready) begin
        if (cfg_data[0]) release_cfg = edges_so_far();
        start_cfg        = edges_so_far();
        cfg_bb           = cfg_data;
        cfg_phase        = 1;
        cfg_awake        = awake_now();
        cfg_edges        = 0;
        cfg_accept_edges = 0;
        cfg_after_reset  = bbrst_n && lrst_n;
      end else if (cfg_phase == 1) begin
        cfg_edges++;
        if (!cfg_ready) cfg_phase = 2;
        else if (cfg_edges >= 2) begin
          fail("cfg_ready stayed high after a configuration write");
          cfg_phase = 2;
        end
      end else if (cfg_phase == 2 && !cfg_ready) begin
        cfg_edges++;
      end else if (cfg_phase == 2 && cfg_ready) begin
        observe(cfg_awake ? "cfg_next_transfer_awake" : "cfg_next_transfer_other", cfg_edges + 1);
        if (cfg_awake && cfg_edges + 1 != CFG_SPACING)
          fail($sformatf("next configuration transfer after %0d bbclk cycles to an awake lane", cfg_edges + 1));
        cfg_phase = 0;
        cfg_completed++;
        if (cfg_after_reset) cfg_needed = 1'b0;
      end

      // cfg_ready rises once both sides are out of reset, unless a word is crossing
      if (recovery_edges >= 0) begin
        if (cfg_ready === 1'b1) observe({"cfg_ready_after_", recovery_kind}, recovery_edges);
        if (cfg_ready || cfg_phase != 0 || !bbrst_n) recovery_edges = -1;
        else if (++recovery_edges > recovery_bound) begin
          fail($sformatf("cfg_ready still low %0d bbclk cycles after the reset ended", recovery_edges));
          recovery_edges = -1;
        end
      end

      // Nothing is taken in reset or before the configuration is written again
      if (bb_low_edges >= 2 && (bb_tready || tw_ready || cfg_ready))
        fail($sformatf("ready high with bbrst_n low: bb %0b tw %0b cfg %0b", bb_tready, tw_ready, cfg_ready));
      if (cfg_needed && reset_edges > block_from && bb_tready)
        fail("bb_tready high after a reset before the configuration was written again");
      if (bb_tready && sts_cfg_pending) fail("bb_tready high with sts_cfg_pending");
      if (bb_tready && sts_lrst) fail("bb_tready high with sts_lrst");
      if (bb_tready && sts_fill) fail("bb_tready high with sts_fill");
      if (cfg_ready && sts_lrst) fail("cfg_ready high with sts_lrst");
      if (bb_low_edges >= 2 && sts_idle) fail("sts_idle high in a bbclk reset");
      if (bb_low_edges >= 3 && {sts_cfg_pending, sts_idle, sts_live, sts_fill, sts_underflow} !== 5'b10010)
        fail($sformatf("status in bbclk reset: pending %0b idle %0b live %0b fill %0b underflow %0b",
                       sts_cfg_pending, sts_idle, sts_live, sts_fill, sts_underflow));
      if (tw_ready && fill_due && bb_low_edges != 1) fail("tw_ready high after a bbclk reset before the table fill ended");
      cfg_accept_edges++;
      if (bb_tready && !cfg_needed && !cfg_bb[0] && cfg_accept_edges > 2) fail("bb_tready high with the lane disabled");

      if (tw_valid && tw_ready && cmp_issued > 0) begin
        version_from_ns[cmp_issued]   = $realtime;
        version_from_edge[cmp_issued] = edges_so_far();
      end
      if (live_forbidden && sts_live) fail("sts_live set although no start was allowed");

      // Underflow pulses only once the source has stopped or around a reset
      if (sts_underflow) begin
        uf_pulses++;
        if (uf_forbid || !(src_exhausted || uf_window))
          fail("sts_underflow while the source keeps up");
      end

      // A bbclk reset flushes both sides, so no underflow event is left to
      // report until the lane starts again
      if (bb_low_edges == 2) uf_flushed = 1'b1;
      else if (sts_live) uf_flushed = 1'b0;
      if (sts_underflow && uf_flushed) fail("sts_underflow after a bbclk reset and before the next start");
    end
  end

  // ===========================================================================
  //  Port tasks
  // ===========================================================================
  task automatic table_write(logic [6:0] addr, logic [63:0] data);
    int busy;
    int spacing;
    bit awake;
    bit idle;
    tw_addr  = addr;
    tw_data  = data;
    tw_valid = 1'b1;
    `HANDSHAKE_BB(tw_ready, HANDSHAKE + FILL_END, $sformatf("table write to %0d was not taken", addr))
    tw_taken_ns = $realtime;
    awake       = awake_now();
    idle        = idle_now();
    tw_valid    = 1'b0;
    busy = 0;
    while (tw_ready === 1'b1) begin
      step_bb();
      busy++;
      if (busy > 1) abort("tw_ready stayed high after a table write");
    end
    `WAIT_BB(tw_ready === 1'b1, HANDSHAKE, $sformatf("table write to %0d did not complete", addr))
    spacing = int'(($realtime - tw_taken_ns) / bbclk_period_ns) + 1;
    observe(awake ? "tw_next_transfer_awake" : idle ? "tw_next_transfer_idle" : "tw_next_transfer_other", spacing);
    if (awake && spacing != TW_SPACING)
      fail($sformatf("table write to %0d: next transfer after %0d bbclk cycles to an awake lane", addr, spacing));
    if (idle && spacing != TW_SPACING_IDLE)
      fail($sformatf("table write to %0d: next transfer after %0d bbclk cycles to an idle lane", addr, spacing));
  endtask

  task automatic cfg_write(logic [15:0] value);
    int count_before;
    cfg_data  = value;
    cfg_valid = 1'b1;
    `HANDSHAKE_BB(cfg_ready, HANDSHAKE + FILL_END, "configuration write was not taken")
    cfg_taken_ns = $realtime;
    count_before = cfg_completed;
    cfg_valid    = 1'b0;
    `WAIT_BB(cfg_completed != count_before, HANDSHAKE, "configuration write did not complete")
  endtask

  // After a reset the write must clear sts_cfg_pending. A write that met an
  // lclk reset not yet seen in bbclk may be lost, and is then repeated, as the
  // top does on sts_cfg_pending.
  task automatic configure(logic [15:0] value, bit may_repeat = 1'b0);
    for (int attempt = 0; attempt < 3; attempt++) begin
      cfg_write(value);
      repeat (4) step_bb();
      if (sts_cfg_pending === 1'b0) return;
      if (!may_repeat) abort("sts_cfg_pending still set after a configuration write");
      $display("NOTE at %0.3f ns: configuration written again on sts_cfg_pending", $realtime);
    end
    abort("sts_cfg_pending never cleared");
  endtask

  // ===========================================================================
  //  Stream tasks
  // ===========================================================================
  task automatic arm(string name);
    wait (cmp_state != CMP_TAIL);
    #(SKEW_NS);
    expected[0] = '0;
    expected[1] = '0;
    $readmemh({CASES, name, ".dac.hex"}, expected);
    if (expected[0] === 'x || expected[0] == 0 || expected[1] == 0 || 2 + expected[0] * expected[1] > MAX_WORDS)
      abort($sformatf("no usable expected stream for %s", name));
    exp_count    = int'(expected[0]);
    exp_versions = int'(expected[1]);
    exp_first    = 0;
    while (exp_first < exp_count && !has_weight(expect_at(exp_first, 0))) exp_first++;
    cmp_name     = name;
    cmp_index    = 0;
    cmp_issued   = 0;
    cmp_floor    = 0;
    cmp_failed   = 1'b0;
    mute_mode    = MUTE_OFF;
    rate_from    = 600;
    rate_to      = exp_count - 12 * TAIL_BEATS - 200;
    for (int n = 0; n < 2; n++) rate_seen[n] = 1'b0;
    for (int path = 0; path < NUM_PATHS; path++) begin
      single_moves[path] = 0;
      double_moves[path] = 0;
      cmp_version[path]  = 0;
    end
    for (int n = 0; n <= MAX_WRITES; n++) version_from_ns[n] = 1.0e30;
    cmp_state    = CMP_ARMED;
  endtask

  task automatic start_source(string name, int limit = -1, bit gaps = 1'b0);
    stream_beats = beats_accepted;
    next_count   = load_beats(name);
    next_limit = limit < 0 ? next_count : limit;
    next_gaps  = gaps;
    src_switch = 1'b1;
  endtask

  task automatic stream(string name, int limit = -1, bit gaps = 1'b0);
    arm(name);
    start_source(name, limit, gaps);
  endtask

  task automatic wait_matched(int count);
    int waited;
    waited = 0;
    while (!(cmp_state == CMP_LOCKED && cmp_index >= count) && cmp_state != CMP_DONE) begin
      step_l();
      waited++;
      if (cmp_failed) abort($sformatf("%s: the stream did not line up with the model", cmp_name));
      if (waited > count + 6000) abort($sformatf("%s: sample %0d not reached (at %0d)", cmp_name, count, cmp_index));
    end
  endtask

  task automatic wait_done();
    wait_matched(exp_count);
    if (cmp_state != CMP_DONE) abort($sformatf("%s: the stream did not end", cmp_name));
    $display("%s: %0d samples compared", cmp_name, exp_count);
  endtask

  // The source pauses before a reset in mid-traffic, so the FIFO has room and
  // a bb_tready that ignores the reset shows at once.
  task automatic pause_source();
    src_limit = src_index + 1;
    repeat (PAUSE) step_bb();
  endtask

  task automatic start_tail();
    tail_left  = ZERO_LCLK;
    tail_cut   = 1'b0;
    tail_edges = 0;
    cmp_state  = CMP_TAIL;
  endtask

  // ===========================================================================
  //  Lane tasks
  // ===========================================================================
  task automatic wait_fill();
    int length;
    `WAIT_BB(sts_fill === 1'b1, FILL_START, "sts_fill did not rise after the bbclk reset")
    length = 0;
    while (sts_fill === 1'b1) begin
      step_bb();
      length++;
      if (length > FILL_END) abort("the table fill did not end");
    end
    if (length < 128) fail($sformatf("table fill lasted %0d cycles for 128 words", length));
  endtask

  task automatic power_up();
    repeat (15) step_bb();
    step_l();
    lrst_n = 1'b1;
    step_bb();
    bbrst_n = 1'b1;
    dac_watch  = 1'b1;
    cmp_state  = CMP_ZERO;
    bb_watch   = 1'b1;
    cfg_needed = 1'b1;
    block_from = 0;
    fill_due   = 1'b1;
    recovery_edges = 0;
    recovery_bound = RECOVERY;
    wait_fill();
    if (sts_cfg_pending !== 1'b1) fail("sts_cfg_pending clear after power-up");
  endtask

  task automatic wait_idle();
    step_bb();
    `WAIT_BB(sts_idle === 1'b1, IDLE_ENTRY, "the lane did not enter idle")
    if (sts_live !== 1'b0) fail("sts_live set in idle");
  endtask

  task automatic disable_lane();
    cfg_write(cfg_word(0, 0, 0, 4));
    wait_idle();
    uf_forbid = 1'b1;
  endtask

  // Two zero beats start the lane, which then runs dry. Zero samples keep the
  // RF-DAC pins at rest, so no stream is compared.
  task automatic underflow_burst(int delay);
    configure(cfg_word(1, 0, 0, 2));
    uf_forbid = 1'b0;
    for (int n = 0; n <= 2; n++) beats_next[n] = '0;
    beats_next[0] = 2;
    next_count = 2;
    next_limit = 2;
    next_gaps  = 1'b0;
    src_switch = 1'b1;
    `WAIT_BB(sts_live === 1'b1, 400, "two zero beats did not start the lane")
    repeat (8 + delay) step_bb();
    disable_lane();
  endtask

  task automatic write_from_list(int index);
    table_write(writes[index + 1][70:64], writes[index + 1][63:0]);
  endtask

  // The next stream, its table write and the accesses in the first cycle after
  // the reset ends are set up here for both kinds of reset.
  task automatic after_reset(string next, int write_index, logic [15:0] value, bit first_cycle_cfg, bit may_repeat);
    real release_ns;
    release_ns = $realtime;
    fork
      write_from_list(write_index);
      begin
        if (first_cycle_cfg) begin
          configure(value, may_repeat);
        end else begin
          repeat (CFG_WITHHELD) begin
            step_bb();
            if (sts_cfg_pending !== 1'b1) fail("sts_cfg_pending clear before the configuration was written again");
          end
          configure(value);
        end
      end
      arm(next);
    join
    $display("  released at %0.1f ns: table write taken after %0.1f ns, configuration after %0.1f ns",
             release_ns, tw_taken_ns - release_ns, cfg_taken_ns - release_ns);
  endtask

  task automatic lclk_reset(int cycles, string next, int write_index, logic [15:0] value, bit first_cycle_cfg);
    real start_ns;
    int  taken;
    next_count = load_beats(next);
    next_limit = next_count;
    next_gaps  = 1'b0;
    pause_source();
    step_l();
    lrst_n = 1'b0;
    lrst_events++;
    src_limit = src_count;
    start_ns  = $realtime;
    taken     = beats_accepted;
    $display("lclk reset of %0d cycles at %0.1f ns", cycles, start_ns);
    start_tail();
    uf_window = 1'b1;
    fork
      begin
        repeat (cycles) step_l();
        lrst_n = 1'b1;
        after_reset(next, write_index, value, first_cycle_cfg, 1'b1);
      end
      begin
        `WAIT_BB(sts_lrst === 1'b1, LRST_SEEN, "sts_lrst did not rise")
        $display("  sts_lrst after %0.1f ns, beats taken since the reset began: %0d",
                 $realtime - start_ns, beats_accepted - taken);
        src_switch = 1'b1;
      end
    join
    `WAIT_BB(sts_lrst === 1'b0, HANDSHAKE, "sts_lrst did not fall")
    wait_matched(exp_first + 1);
    $display("  %s lined up with the model at %0.1f ns", next, $realtime);
    uf_window = 1'b0;
  endtask

  task automatic bbclk_reset(int cycles, string next, int write_index, logic [15:0] value, bit first_cycle_cfg);
    next_count = load_beats(next);
    next_limit = next_count;
    next_gaps  = 1'b0;
    pause_source();
    bbrst_n = 1'b0;
    $display("bbclk reset of %0d cycles at %0.1f ns", cycles, $realtime);
    start_tail();
    uf_window = 1'b1;
    step_bb();
    src_switch = 1'b1;
    repeat (cycles - 1) step_bb();
    bbrst_n = 1'b1;
    fork
      after_reset(next, write_index, value, first_cycle_cfg, 1'b0);
      wait_fill();
    join
    wait_matched(exp_first + 1);
    $display("  %s lined up with the model at %0.1f ns", next, $realtime);
    uf_window = 1'b0;
  endtask

  // ===========================================================================
  //  Runs
  // ===========================================================================
  task automatic run_workload();
    int rate;
    power_up();
    load_writes("workload");
    for (int n = 0; n < write_count; n++) write_from_list(n);
    configure(cfg_word(1, 0, 0, 8));
    stream("workload");
    wait_matched(exp_count / 2);
    if (sts_live !== 1'b1 || sts_idle !== 1'b0) fail("sts_live or sts_idle wrong in mid-stream");
    wait_done();
    if (!rate_seen[0] || !rate_seen[1] || rate_cycle[1] <= rate_cycle[0]) abort("no steady window");
    rate = int'((1000 * longint'(rate_index[1] - rate_index[0])) / (rate_cycle[1] - rate_cycle[0]));
    $display("FIGURE dac_samples_per_kcycle %0d", rate);
    $display("FIGURE steady_from_ns %0.1f", rate_time[0]);
    $display("FIGURE steady_to_ns %0.1f", rate_time[1]);
    if (rate < 2000) fail($sformatf("%0d samples per 1000 lclk cycles, 2000 expected", rate));
  endtask

  task automatic run_idle();
    real from_ns;
    power_up();
    cmp_state = CMP_QUIET;
    configure(cfg_word(0, 0, 0, 4));
    wait_idle();
    uf_forbid = 1'b1;
    from_ns = $realtime;
    repeat (IDLE_HOLD) begin
      step_bb();
      if (sts_idle !== 1'b1) fail("sts_idle fell with the lane disabled");
    end
    $display("FIGURE idle_from_ns %0.1f", from_ns);
    $display("FIGURE idle_to_ns %0.1f", $realtime);
  endtask

  task automatic run_resets();
    power_up();
    reset_sequence();
  endtask

  task automatic reset_sequence();
    load_writes("resets");
    configure(cfg_word(1, 0, 0, 4));
    uf_forbid = 1'b0;
    stream("resets_0");

    // lclk reset, held
    wait_matched(RESET_TRIGGER);
    lclk_reset(40, "resets_1", 0, cfg_word(1, 0, 1, 4), 1'b0);

    // lclk reset, two cycles
    wait_matched(RESET_TRIGGER);
    lclk_reset(2, "resets_2", 1, cfg_word(1, 0, 0, 4), 1'b1);

    // bbclk reset, held
    wait_matched(RESET_TRIGGER);
    bbclk_reset(20, "resets_3", 2, cfg_word(1, 0, 1, 4), 1'b0);

    // bbclk reset, two cycles
    wait_matched(RESET_TRIGGER);
    bbclk_reset(2, "resets_4", 3, cfg_word(1, 0, 0, 4), 1'b1);
    wait_done();
  endtask

  task automatic run_table();
    power_up();
    table_sequence();
  endtask

  task automatic table_sequence();
    bit woke;
    load_writes("table");
    configure(cfg_word(1, 0, 0, 4));
    uf_forbid = 1'b0;
    stream("table_0");

    // Writes to the entry in use and its neighbours while traffic runs
    wait_matched(TABLE_SETTLE);
    for (int n = 0; n < write_count - 1; n++) begin
      cmp_issued = n + 1;
      write_from_list(n);
      repeat (READ_TO_PINS) step_l();
      cmp_floor = n + 1;
      repeat (60) step_bb();
    end
    wait_done();
    for (int path = 0; path < NUM_PATHS; path++)
      if (cmp_version[path] != exp_versions - 1) fail($sformatf("the last table write never showed on path %0d", path));

    // Write to an idle lane
    disable_lane();
    woke = 1'b0;
    fork
      write_from_list(write_count - 1);
      while (!woke && !finished) begin
        step_bb();
        if (sts_idle === 1'b0) woke = 1'b1;
        if (tw_valid === 1'b0 && tw_ready === 1'b1) break;
      end
    join
    if (!woke) fail("sts_idle stayed set during a table write to the idle lane");
    wait_idle();
    configure(cfg_word(1, 0, 0, 4));
    uf_forbid = 1'b0;
    stream("table_1");
    wait_done();
  endtask

  task automatic run_octants();
    power_up();
    configure(cfg_word(1, 0, 0, 4));
    stream("octants_0");
    wait_done();
    for (int path = 0; path < NUM_PATHS; path++) begin
      $display("path %0d: %0d one-group moves, %0d two-group moves", path, single_moves[path], double_moves[path]);
      if (single_moves[path] < MIN_CROSSINGS || double_moves[path] < MIN_CROSSINGS)
        fail($sformatf("too few octant moves on path %0d", path));
    end
  endtask

  task automatic run_idle_reset();
    power_up();
    idle_reset_sequence();
  endtask

  task automatic idle_reset_sequence();
    configure(cfg_word(1, 0, 0, 4));
    uf_forbid = 1'b0;
    stream("idle_reset_0");
    wait_done();
    disable_lane();

    // An odd number of underflow events since power-up leaves the event
    // toggle set, and the bbclk reset below must clear it without a pulse
    for (int attempt = 0; attempt < 6 && uf_pulses % 2 == 0; attempt++)
      underflow_burst(attempt);
    if (uf_pulses % 2 == 0) fail("the underflow count before the bbclk reset stayed even");
    $display("%0d underflow pulses before the bbclk reset", uf_pulses);

    // bbclk reset pulse while idle, then idle again, then back to traffic
    step_bb();
    bbrst_n = 1'b0;
    repeat (2) step_bb();
    bbrst_n = 1'b1;
    uf_forbid = 1'b0;
    `WAIT_BB(sts_idle === 1'b0, WAKE, "the lane did not wake for the bbclk reset")
    wait_fill();
    if (sts_cfg_pending !== 1'b1) fail("sts_cfg_pending clear after the bbclk reset");
    configure(cfg_word(0, 0, 0, 4));
    wait_idle();
    configure(cfg_word(1, 0, 0, 4));
    stream("idle_reset_1");
    wait_done();
    disable_lane();

    // lclk reset while idle
    step_l();
    lrst_n = 1'b0;
    lrst_events++;
    `WAIT_BB(sts_lrst === 1'b1, LRST_SEEN, "sts_lrst did not rise for an lclk reset while idle")
    repeat (30) step_l();
    lrst_n = 1'b1;
    uf_forbid = 1'b0;
    `WAIT_BB(sts_idle === 1'b0, WAKE, "the lane did not wake for the lclk reset")
    `WAIT_BB(sts_lrst === 1'b0, HANDSHAKE, "sts_lrst did not fall")
    if (sts_cfg_pending !== 1'b1) fail("sts_cfg_pending clear after the lclk reset");
    configure(cfg_word(1, 0, 0, 4));
    stream("idle_reset_2");
    wait_done();
    disable_lane();

    // lclk reset pulse while idle
    step_l();
    lrst_n = 1'b0;
    lrst_events++;
    repeat (2) step_l();
    lrst_n = 1'b1;
    uf_forbid = 1'b0;
    `WAIT_BB(sts_lrst === 1'b1, LRST_SEEN, "sts_lrst did not rise for a two-cycle lclk reset")
    `WAIT_BB(sts_lrst === 1'b0, HANDSHAKE, "sts_lrst did not fall")
    configure(cfg_word(1, 0, 0, 4));
    stream("idle_reset_2");
    wait_done();
  endtask

  task automatic run_fifo();
    int pulses;
    power_up();

    // Start level 12: eleven beats must not start the lane
    configure(cfg_word(1, 0, 0, 12));
    stream("fifo_0", 11);
    repeat (400) begin
      step_bb();
      if (sts_live !== 1'b0) fail("sts_live set below the start level");
    end
    if (beats_accepted != 11) fail($sformatf("%0d beats taken, 11 offered", beats_accepted));
    if (cmp_state != CMP_ARMED) fail("the lane started below the start level");
    src_limit = MAX_BEATS;

    // The source stops: the lane sends zero samples and reports underflow
    `WAIT_BB(src_exhausted, 2000, "fifo_0 beats not taken")
    pulses = uf_pulses;
    wait_done();
    if (uf_pulses == pulses) fail("no sts_underflow pulse after the source stopped");
    if (sts_live !== 1'b1) fail("sts_live fell during underflow");
    $display("fifo_0: %0d underflow pulses", uf_pulses - pulses);
    disable_lane();
    repeat (100) step_bb();

    // Conjugate stream with gaps, muted and unmuted in mid-stream
    configure(cfg_word(1, 0, 1, 8));
    uf_forbid = 1'b0;
    stream("fifo_1", -1, 1'b1);
    wait_matched(1500);
    mute_mode = MUTE_GOING_ON;
    cfg_write(cfg_word(1, 1, 1, 8));
    repeat (8) step_l();
    mute_mode = MUTE_ON;
    wait_matched(3000);
    mute_mode = MUTE_GOING_OFF;
    cfg_write(cfg_word(1, 0, 1, 8));
    repeat (8) step_l();
    mute_mode = MUTE_OFF;
    wait_done();
    disable_lane();

    // Start level 0 acts as 2
    configure(cfg_word(1, 0, 0, 0));
    uf_forbid = 1'b0;
    stream("fifo_2");
    wait_done();
  endtask

  task automatic run_levels();
    power_up();
    level_sequence();
  endtask

  task automatic level_sequence();
    // A slow source gives the lane its beats one at a time, so sts_live shows
    // the beat that met the start level. The spacing changes from burst to
    // burst, so the level is met in every cycle of the 3x stage's frame. Each
    // burst then runs dry.
    beat_window = 1'b1;
    for (int n = 0; n < $size(START_LEVELS); n++) begin
      int least;
      int taken;
      least = START_LEVELS[n] < 2 ? 2 : START_LEVELS[n];
      configure(cfg_word(1, 0, 0, START_LEVELS[n]));
      uf_forbid   = 1'b0;
      src_spacing = slow_spacing + 2 * n;
      taken       = beats_accepted;
      stream($sformatf("levels_%0d", n));
      `WAIT_BB(sts_live === 1'b1, (least + 2) * (slow_spacing + 2 * n + 2), "the lane did not start at its start level")
      if (beats_accepted - taken < least)
        fail($sformatf("sts_live with %0d beats taken at start level %0d", beats_accepted - taken, START_LEVELS[n]));
      wait_done();
      disable_lane();
    end
    beat_window = 1'b0;
    src_spacing = 0;
  endtask

  task automatic run_full_scale();
    power_up();
    load_writes("full_scale");
    for (int n = 0; n < write_count; n++) write_from_list(n);
    configure(cfg_word(1, 0, 0, 4));
    stream("full_scale_0");
    wait_done();
  endtask

  // A burst cut by enable going to 0 ends with its live samples, weighted or
  // not, and then rests. The source stops first, so no beat is left on offer
  // for the next burst, and the FIFO still holds beats when the word lands.
  task automatic cut_stream(int at);
    wait_matched(at);
    src_limit = src_index + 1;
    `WAIT_BB(bb_tvalid === 1'b0, 20, "the last beat before the cut was not taken")
    start_tail();
    cfg_write(cfg_word(0, 0, 0, 4));
    wait_idle();
    uf_forbid = 1'b1;
  endtask

  task automatic run_starts();
    power_up();
    start_sequence();
  endtask

  task automatic start_sequence();
    configure(cfg_word(1, 0, 0, 4));
    stream("idle_reset_0");
    wait_done();

    // lclk resets of several lengths and phases, in mid-traffic and after a
    // burst, each followed at once by the configuration and the next burst
    for (int n = 0; n < RESTARTS; n++) begin
      string next;
      int    length;
      next   = $sformatf("idle_reset_%0d", (n + 1) % 3);
      length = (n % 3 == 0) ? 2 : 9 + 5 * n;
      next_count = load_beats(next);
      next_limit = next_count;
      next_gaps  = 1'b0;
      repeat (1 + n % 4) step_l();
      lrst_n = 1'b0;
      lrst_events++;
      uf_window = 1'b1;
      start_tail();
      fork
        begin
          repeat (length) step_l();
          lrst_n = 1'b1;
        end
        begin
          `WAIT_BB(sts_lrst === 1'b1, LRST_SEEN, "sts_lrst did not rise")
          src_switch = 1'b1;
        end
      join
      `WAIT_BB(sts_lrst === 1'b0, HANDSHAKE, "sts_lrst did not fall")
      fork
        configure(cfg_word(1, 0, 0, 4), 1'b1);
        arm(next);
      join
      wait_matched(exp_first + 1);
      uf_window = 1'b0;
      if (n % 2 == 0) wait_matched(600);
      else wait_done();
    end
    wait_done();

    // Bursts cut in mid-stream
    for (int n = 0; n < 3; n++) begin
      disable_lane();
      configure(cfg_word(1, 0, 0, 4));
      uf_forbid = 1'b0;
      stream($sformatf("idle_reset_%0d", n));
      cut_stream(300 + 250 * n);
    end
    configure(cfg_word(1, 0, 0, 4));
    uf_forbid = 1'b0;
    stream("fifo_2");
    wait_done();
  endtask

  task automatic run_cfg_race();
    power_up();
    race_sequence();
  endtask

  // The lane waits below its start level when a word that lowers the level
  // arrives. With enable cleared in the same word it must not start, and with
  // enable kept it starts within the window after the transfer. The bbclk
  // phase moves on from attempt to attempt.
  task automatic race_sequence();
    for (int n = 0; n < RACES; n++) begin
      bit allow;
      int taken;
      allow = n % 2 == 1;

      // Two words back to back, then the burst below the level
      cfg_write(cfg_word(1, 0, 0, 14));
      configure(cfg_word(1, 0, 0, 15));
      uf_forbid = 1'b0;
      taken     = beats_accepted;
      if (allow) begin
        stream(RACE_BURST);
      end else begin
        cmp_state = CMP_QUIET;
        start_source(RACE_BURST);
      end
      `WAIT_BB(beats_accepted - taken == next_count, 400, "the burst was not taken below the start level")

      // cfg_data is free while cfg_valid is low
      repeat (RACE_SETTLE + n) begin
        step_bb();
        cfg_data = 16'($urandom);
      end
      if (sts_live !== 1'b0) fail("sts_live set below the start level");
      if (allow) begin
        start_window = 1'b1;
        cfg_write(cfg_word(1, 0, 0, 2));
        wait_done();
        disable_lane();
      end else begin
        live_forbidden = 1'b1;
        cfg_write(cfg_word(0, 0, 0, 2));
        wait_idle();
        repeat (20) step_bb();
        live_forbidden = 1'b0;
        uf_forbid      = 1'b1;
      end
    end
  endtask

  task automatic run_disable();
    power_up();
    cut_sequence();
  endtask

  task automatic constant_source(logic [31:0] beat, int count);
    stream_beats  = beats_accepted;
    beats_next[0] = 32'(count);
    for (int n = 1; n <= count; n++) beats_next[n] = beat;
    next_count = count;
    next_limit = count;
    next_gaps  = 1'b0;
    src_switch = 1'b1;
  endtask

  // A constant beat streams, and one word then clears enable, with or without
  // a change of conj. The source runs ahead of the lane and stops a few cycles
  // before the word, so the FIFO still holds beats when the word lands and no
  // underflow is due.
  task automatic cut_attempt(int amplitude, bit conj, int delay);
    int pulses;
    configure(cfg_word(1, 0, 0, 4));
    uf_forbid     = 1'b0;
    cut_amplitude = amplitude;
    cut_conj      = conj;
    cut_steady    = {3'd2, 12'd0, 3'd1, octant_one_weight(amplitude)};
    cut_run       = 0;
    cut_live      = 0;
    cut_rest      = 0;
    cut_index     = 0;
    cut_failed    = 1'b0;
    cut_watch     = CUT_SETTLING;
    constant_source({16'(amplitude + 1), 16'(amplitude)}, CUT_BEATS);
    `WAIT_BB(cut_watch == CUT_STEADY, 400, $sformatf("cut of a = %0d: no steady stream", amplitude))
    src_limit = src_index + 1;
    `WAIT_BB(bb_tvalid === 1'b0, 20, "the last beat before the cut was not taken")
    repeat (delay) step_bb();

    pulses = uf_pulses;
    cfg_write(cfg_word(0, 0, conj, 4));
    `WAIT_BB(cut_watch == CUT_REST, 200, $sformatf("cut of a = %0d: the burst did not come to rest", amplitude))
    wait_idle();
    uf_forbid = 1'b1;

    $display("cut of a = %0d, conj %0d: %0d live samples after the weights fell, %0d underflow pulses",
             amplitude, conj, cut_live, uf_pulses - pulses);
    observe("cut_live_samples", cut_live);
    if (cut_live == 0) fail($sformatf("cut of a = %0d: no live sample followed the zero weights", amplitude));
    if (uf_pulses != pulses) fail($sformatf("cut of a = %0d: sts_underflow for the disabled lane", amplitude));
  endtask

  // With the FIFO full, the last beat is taken just after a read, so delays of
  // 0 to 3 bbclk cycles after it move the word across the 3x stage's frame.
  task automatic cut_sequence();
    cmp_state = CMP_OFF;
    for (int n = 0; n < $size(CUT_AMPLITUDES); n++)
      for (int k = 0; k < 6; k++)
        cut_attempt(CUT_AMPLITUDES[n], k < 4, k % 4);
    cut_watch = CUT_OFF;
  endtask

  // A held bbclk reset of the disabled lane fills both tables with unity again
  task automatic refill_tables();
    step_bb();
    bbrst_n = 1'b0;
    repeat (20) step_bb();
    bbrst_n = 1'b1;
    wait_fill();
  endtask

  // Starts, resets, table writes, crossing windows and cuts in one run, for the
  // other end of the lclk range
  task automatic run_range();
    power_up();
    start_sequence();
    disable_lane();
    race_sequence();
    level_sequence();
    idle_reset_sequence();
    disable_lane();
    table_sequence();
    disable_lane();
    refill_tables();
    reset_sequence();
    disable_lane();
    refill_tables();
    cut_sequence();
  endtask

  // ===========================================================================
  //  Sequence
  // ===========================================================================
  initial begin : main
    string test;
    test = "";
    if (!$value$plusargs("test=%s", test)) test = "workload";
    step_bb();
    $display("lane run %s, lclk %0.6f ns, bbclk %0.6f ns", test, lclk_period_ns, bbclk_period_ns);
    set_windows();
    $display("r %0.4f: first start %0d to %0d after a release, %0d to %0d after a beat, %0d to %0d after a word",
             ratio, restart_early, restart_late, beat_start_min, beat_start_max, CFG_START_MIN, CFG_START_MAX);
    case (test)
      "workload":   run_workload();
      "idle":       run_idle();
      "resets":     run_resets();
      "table":      run_table();
      "octants":    run_octants();
      "idle_reset": run_idle_reset();
      "fifo":       run_fifo();
      "levels":     run_levels();
      "full_scale": run_full_scale();
      "starts":     run_starts();
      "cfg_race":   run_cfg_race();
      "range":      run_range();
      "disable":    run_disable();
      default:      abort({"unknown run ", test});
    endcase
    repeat (20) step_bb();
    finish_run();
  end

endmodule
