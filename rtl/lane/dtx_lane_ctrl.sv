// -----------------------------------------------------------------------------
// dtx_lane_ctrl.sv    Lane resets, configuration, guard and idle control
// -----------------------------------------------------------------------------

module dtx_lane_ctrl (
  // lclk root group
  input  logic        lclk,
  input  logic        lclk_rst,
  input  logic        gate_open,
  input  logic        lclk_status_req,
  output logic        lclk_status_ack,
  output logic        awake,
  output logic        rd_flush,
  output logic        cfg_enable,
  output logic        cfg_mute,
  output logic        cfg_conj,
  output logic [3:0]  cfg_start_level,
  output logic        guard_active,
  output logic        guard_ack,
  output logic        drained,
  input  logic        started,
  input  logic        fifo_flushed,

  // bbclk side
  input  logic        bbclk,
  input  logic        bbrst_n,
  output logic        bb_rst,
  output logic        wr_flush,
  output logic        wr_allow,
  input  logic        guard_req,
  input  logic        table_fill,
  input  logic        cfg_valid,
  // Bits 3 and 15:8 are reserved
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] cfg_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        cfg_ready,
  output logic        sts_cfg_pending,
  output logic        sts_lrst,
  output logic        sts_idle
);

  // ===========================================================================
  // bbclk reset and its status
  // ===========================================================================

  logic bb_reset_raw;
  logic bb_status_req;
  logic bb_ack_seen;
  logic bb_status_seen;
  logic bb_status_ack;

  dtx_reset_sync u_bb_reset_sync (
    .clk       (bbclk),
    .rst_n_raw (bbrst_n),
    .rst       (bb_reset_raw)
  );

  dtx_sync2 u_bb_ack_sync (
    .clk (bbclk),
    .rst (1'b0),
    .d   (bb_status_ack),
    .q   (bb_ack_seen)
  );

  always_ff @(posedge bbclk) begin
    if (bb_reset_raw) begin
      bb_status_req <= 1'b1;
    end else if (bb_ack_seen) begin
      bb_status_req <= 1'b0;
    end
  end

  // The domain stays in reset until the four-phase exchange has finished, so
  // the lclk side has flushed its half of the FIFO before any write.
  assign bb_rst = bb_reset_raw | bb_status_req | bb_ack_seen;

  // lclk side flush
  logic [3:0] flush_count;
  logic       flush_done;
  logic       flush_hold;

  dtx_sync2 u_bb_status_sync (
    .clk (lclk),
    .rst (1'b0),
    .d   (bb_status_req),
    .q   (bb_status_seen)
  );

  // A domain in reset has its read side flushed already, so it acknowledges
  // at once.
  always_ff @(posedge lclk) begin
    if (!bb_status_seen) begin
      flush_count <= '0;
    end else if (lclk_rst) begin
      flush_count <= 4'd8;
    end else if (gate_open && !flush_done) begin
      flush_count <= flush_count + 4'd1;
    end
  end

  assign flush_done = flush_count[3];

  // The acknowledge also waits until no live sample is left in the pipeline,
  // because the table fill that follows the bbclk reset is not guarded.
  always_ff @(posedge lclk) begin
    flush_hold    <= bb_status_seen;
    bb_status_ack <= bb_status_seen & flush_done & (drained | lclk_rst);
  end

  assign rd_flush = lclk_rst | flush_hold;

  // ===========================================================================
  // lclk reset status, seen in bbclk
  // ===========================================================================

  logic lclk_status_seen;

  dtx_sync2 u_lclk_status_sync (
    .clk (bbclk),
    .rst (1'b0),
    .d   (lclk_status_req),
    .q   (lclk_status_seen)
  );

  // The write side flushes in the cycle that sees the status, so the
  // acknowledge can follow at once, in reset or not.
  always_ff @(posedge bbclk) begin
    lclk_status_ack <= lclk_status_seen;
  end

  assign sts_lrst = lclk_status_seen;
  assign wr_flush = bb_rst | lclk_status_seen;

  // ===========================================================================
  // Configuration, bbclk side
  // ===========================================================================

  typedef enum logic [1:0] {
    CFG_READY,
    CFG_REQUEST,
    CFG_RELEASE
  } cfg_state_t;

  cfg_state_t  cfg_state;
  logic        cfg_req;
  logic        cfg_ack_seen;
  logic        cfg_counts;
  logic        cfg_accept;
  logic        cfg_take;
  logic        bb_enable;
  logic        bb_enable_done;
  logic [6:0]  cfg_hold;
  logic        cfg_ack_lclk;
  logic        cfg_pending;

  // Ready and status outputs take their reset values in every cycle of a
  // reset, including the first, not one edge later.
  assign sts_cfg_pending = cfg_pending | bb_rst;
  assign cfg_ready = cfg_accept & ~wr_flush;
  assign cfg_take  = cfg_valid & cfg_ready;

  dtx_sync2 u_cfg_ack_sync (
    .clk (bbclk),
    .rst (1'b0),
    .d   (cfg_ack_lclk),
    .q   (cfg_ack_seen)
  );

  // A write clears the pending flag only if no lclk reset was seen while it
  // was in flight, because its copy may have been loaded before that reset.
  always_ff @(posedge bbclk) begin
    if (bb_rst) begin
      cfg_state       <= CFG_READY;
      cfg_req         <= 1'b0;
      cfg_accept      <= 1'b0;
      cfg_counts      <= 1'b0;
      bb_enable       <= 1'b0;
      bb_enable_done  <= 1'b0;
      cfg_pending     <= 1'b1;
    end else begin
      if (lclk_status_seen) begin
        cfg_pending     <= 1'b1;
        cfg_counts      <= 1'b0;
      end
      case (cfg_state)
        CFG_READY: begin
          cfg_accept <= !cfg_take && !cfg_ack_seen;
          if (cfg_take) begin
            cfg_hold   <= {cfg_data[7:4], cfg_data[2:0]};
            bb_enable  <= cfg_data[0];
            cfg_req    <= 1'b1;
            cfg_counts <= !lclk_status_seen;
            cfg_state  <= CFG_REQUEST;
          end
        end
        CFG_REQUEST: begin
          if (cfg_ack_seen) begin
            cfg_req   <= 1'b0;
            cfg_state <= CFG_RELEASE;
          end
        end
        default: begin
          if (!cfg_ack_seen) begin
            bb_enable_done <= bb_enable;
            cfg_state      <= CFG_READY;
            if (cfg_counts && !lclk_status_seen) begin
              cfg_pending     <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // Turning the stream on waits for the lclk copy, turning it off does not.
  assign wr_allow = bb_enable & bb_enable_done & ~cfg_pending & ~table_fill;

  // ===========================================================================
  // Configuration, lclk side
  // ===========================================================================

  logic cfg_req_seen;
  logic cfg_load;

  dtx_sync2 u_cfg_req_sync (
    .clk (lclk),
    .rst (1'b0),
    .d   (cfg_req),
    .q   (cfg_req_seen)
  );

  assign cfg_load = cfg_req_seen & ~cfg_ack_lclk;

  // The held word is stable while the request is up, so it is taken directly.
  // A reset of either side clears the copy, so the weights stay at zero until
  // the configuration has been sent again.
  always_ff @(posedge lclk) begin
    if (lclk_rst || bb_status_seen) begin
      cfg_ack_lclk    <= 1'b0;
      cfg_enable      <= 1'b0;
      cfg_mute        <= 1'b0;
      cfg_conj        <= 1'b0;
      cfg_start_level <= '0;
    end else if (cfg_load) begin
      cfg_ack_lclk    <= 1'b1;
      cfg_enable      <= cfg_hold[0];
      cfg_mute        <= cfg_hold[1];
      cfg_conj        <= cfg_hold[2];
      cfg_start_level <= cfg_hold[6:3];
    end else if (!cfg_req_seen) begin
      cfg_ack_lclk <= 1'b0;
    end
  end

  // ===========================================================================
  // Table guard
  // ===========================================================================

  logic gate_open_before;

  dtx_sync2 u_guard_sync (
    .clk (lclk),
    .rst (1'b0),
    .d   (guard_req),
    .q   (guard_active)
  );

  // Acknowledge only once the full-rate tree has run for two cycles, so the
  // sample paths have taken the guard before the word changes.
  always_ff @(posedge lclk) begin
    gate_open_before <= gate_open;
    if (!guard_active) begin
      guard_ack <= 1'b0;
    end else if (gate_open && gate_open_before) begin
      guard_ack <= 1'b1;
    end
  end

  // ===========================================================================
  // Idle and wake
  // ===========================================================================

  logic [7:0] drain_count;
  logic       wake;
  logic       idle;

  // Every restart and every idle entry waits for 255 cycles of non-live
  // input, so that each filter delay line holds zeros when a burst starts.
  always_ff @(posedge lclk) begin
    if (lclk_rst || started) begin
      drain_count <= '0;
    end else if (gate_open && !drained) begin
      drain_count <= drain_count + 8'd1;
    end
  end

  assign drained = &drain_count;

  assign wake = cfg_enable | guard_active | cfg_req_seen | bb_status_seen | lclk_rst;

  always_ff @(posedge lclk) begin
    if (lclk_rst) begin
      idle <= 1'b0;
    end else if (idle) begin
      idle <= !wake;
    end else begin
      idle <= !wake && drained && fifo_flushed;
    end
  end

  assign awake = ~idle;

  logic idle_seen;

  dtx_sync2 u_idle_sync (
    .clk (bbclk),
    .rst (1'b0),
    .d   (idle),
    .q   (idle_seen)
  );

  assign sts_idle = idle_seen & ~wr_flush;

endmodule
