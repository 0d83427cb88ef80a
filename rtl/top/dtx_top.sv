// -----------------------------------------------------------------------------
// dtx_top.sv    Four lanes, APB registers and adaptation engine
// -----------------------------------------------------------------------------

module dtx_top #(
  parameter int NUM_PATHS = 2
) (
  input  logic                    pclk,
  input  logic                    presetn,
  input  logic                    bbclk,
  input  logic                    bbrst_n,
  input  logic                    lclk0,
  input  logic                    lclk1,
  input  logic                    lclk2,
  input  logic                    lclk3,
  input  logic                    lrst0_n,
  input  logic                    lrst1_n,
  input  logic                    lrst2_n,
  input  logic                    lrst3_n,

  input  logic [31:0]             bbin0_tdata,
  input  logic                    bbin0_tvalid,
  output logic                    bbin0_tready,
  input  logic [31:0]             bbin1_tdata,
  input  logic                    bbin1_tvalid,
  output logic                    bbin1_tready,
  input  logic [31:0]             bbin2_tdata,
  input  logic                    bbin2_tvalid,
  output logic                    bbin2_tready,
  input  logic [31:0]             bbin3_tdata,
  input  logic                    bbin3_tvalid,
  output logic                    bbin3_tready,

  input  logic [31:0]             fbin_tdata,
  input  logic                    fbin_tvalid,
  output logic                    fbin_tready,

  input  logic [11:0]             apb_paddr,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,
  output logic                    apb_irq,

  output logic [3*NUM_PATHS-1:0]  dac0_phase_a,
  output logic [12*NUM_PATHS-1:0] dac0_weight_a,
  output logic [3*NUM_PATHS-1:0]  dac0_phase_b,
  output logic [12*NUM_PATHS-1:0] dac0_weight_b,
  output logic [3*NUM_PATHS-1:0]  dac1_phase_a,
  output logic [12*NUM_PATHS-1:0] dac1_weight_a,
  output logic [3*NUM_PATHS-1:0]  dac1_phase_b,
  output logic [12*NUM_PATHS-1:0] dac1_weight_b,
  output logic [3*NUM_PATHS-1:0]  dac2_phase_a,
  output logic [12*NUM_PATHS-1:0] dac2_weight_a,
  output logic [3*NUM_PATHS-1:0]  dac2_phase_b,
  output logic [12*NUM_PATHS-1:0] dac2_weight_b,
  output logic [3*NUM_PATHS-1:0]  dac3_phase_a,
  output logic [12*NUM_PATHS-1:0] dac3_weight_a,
  output logic [3*NUM_PATHS-1:0]  dac3_phase_b,
  output logic [12*NUM_PATHS-1:0] dac3_weight_b,

  // The top's own chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0]             scan_out,
  input  logic                    scan_en,
  input  logic                    test_mode
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic p_rst;
  logic bb_rst_sync;
  logic bb_rst;
  logic bb_in_reset;
  logic lane_bbrst_n;

  dtx_reset_sync u_presetn_sync (
    .clk       (pclk),
    .rst_n_raw (presetn),
    .rst       (p_rst)
  );

  dtx_reset_sync u_bbrst_sync (
    .clk       (bbclk),
    .rst_n_raw (bbrst_n),
    .rst       (bb_rst_sync)
  );

  // bb_rst_sync is the one decision on a bbclk reset. The lanes take it
  // instead of the raw input, and the ready outputs fall with it, an edge
  // ahead of the bridge's held reset.
  assign bb_in_reset  = bb_rst_sync | bb_rst;
  assign lane_bbrst_n = ~bb_rst_sync;
  assign fbin_tready  = ~bb_in_reset;

  // ---------------------------------------------------------------------------
  // APB registers and bridge
  // ---------------------------------------------------------------------------
  logic [15:0] lane_ctrl;
  logic [1:0]  adapt_chain_p;
  logic [3:0]  adapt_mu_shift_p;
  logic [7:0]  adapt_lag_min_p;
  logic        acc_req;
  logic        cmd_commit;
  logic [3:0]  acc_index;
  logic [10:0] acc_data;
  logic        acc_done;
  logic        acc_error;
  logic [31:0] acc_rdata;
  logic        sts_busy;
  logic [2:0]  sts_state;
  logic [3:0]  sts_lane_lrst;
  logic [3:0]  sts_lane_idle;
  logic [3:0]  sts_lane_cfg_pending;
  logic        sts_bb_rst;
  logic        sts_fill;
  logic [3:0]  sts_lane_live;
  logic [6:0]  irq_events;

  dtx_apb_regs u_apb_regs (
    .clk                  (pclk),
    .rst                  (p_rst),
    .paddr                (apb_paddr),
    .psel                 (apb_psel),
    .penable              (apb_penable),
    .pwrite               (apb_pwrite),
    .pwdata               (apb_pwdata),
    .prdata               (apb_prdata),
    .pready               (apb_pready),
    .pslverr              (apb_pslverr),
    .irq                  (apb_irq),
    .lane_ctrl            (lane_ctrl),
    .adapt_chain          (adapt_chain_p),
    .adapt_mu_shift       (adapt_mu_shift_p),
    .adapt_lag_min        (adapt_lag_min_p),
    .acc_req              (acc_req),
    .cmd_commit           (cmd_commit),
    .acc_index            (acc_index),
    .acc_data             (acc_data),
    .acc_done             (acc_done),
    .acc_error            (acc_error),
    .acc_rdata            (acc_rdata),
    .sts_busy             (sts_busy),
    .sts_state            (sts_state),
    .sts_lane_lrst        (sts_lane_lrst),
    .sts_lane_idle        (sts_lane_idle),
    .sts_lane_cfg_pending (sts_lane_cfg_pending),
    .sts_bb_rst           (sts_bb_rst),
    .sts_fill             (sts_fill),
    .sts_lane_live        (sts_lane_live),
    .irq_events           (irq_events)
  );

  logic        adapt_start;
  logic [1:0]  adapt_chain;
  logic [3:0]  adapt_mu_shift;
  logic [7:0]  adapt_lag_min;
  logic        adapt_busy;
  logic [2:0]  adapt_state;
  logic        adapt_fill_busy;
  logic        adapt_done;
  logic        adapt_abort;
  logic        adapt_nosig;
  logic [8:0]  align_lag;
  logic [3:0]  align_d8;
  logic [15:0] ginv_i;
  logic [15:0] ginv_q;
  logic        rd_req;
  logic [1:0]  rd_sel;
  logic [10:0] cap_addr;
  logic [8:0]  tbl_addr;
  logic        rd_ack;
  logic [31:0] rd_data;

  logic [3:0]  cfg_valid;
  logic [63:0] cfg_data;
  logic [3:0]  cfg_ready;
  logic [3:0]  lane_lrst;
  logic [3:0]  lane_idle;
  logic [3:0]  lane_live;
  logic [3:0]  lane_fill;
  logic [3:0]  lane_cfg_pending;
  logic [3:0]  lane_underflow;

  dtx_cfg_bridge u_cfg_bridge (
    .pclk                 (pclk),
    .p_rst                (p_rst),
    .lane_ctrl            (lane_ctrl),
    .adapt_chain_p        (adapt_chain_p),
    .adapt_mu_shift_p     (adapt_mu_shift_p),
    .adapt_lag_min_p      (adapt_lag_min_p),
    .acc_req              (acc_req),
    .cmd_commit           (cmd_commit),
    .acc_index            (acc_index),
    .acc_data             (acc_data),
    .acc_done             (acc_done),
    .acc_error            (acc_error),
    .acc_rdata            (acc_rdata),
    .sts_busy             (sts_busy),
    .sts_state            (sts_state),
    .sts_lane_lrst        (sts_lane_lrst),
    .sts_lane_idle        (sts_lane_idle),
    .sts_lane_cfg_pending (sts_lane_cfg_pending),
    .sts_bb_rst           (sts_bb_rst),
    .sts_fill             (sts_fill),
    .sts_lane_live        (sts_lane_live),
    .irq_events           (irq_events),
    .bbclk                (bbclk),
    .bb_rst_sync          (bb_rst_sync),
    .bb_rst               (bb_rst),
    .adapt_start          (adapt_start),
    .adapt_chain          (adapt_chain),
    .adapt_mu_shift       (adapt_mu_shift),
    .adapt_lag_min        (adapt_lag_min),
    .adapt_busy           (adapt_busy),
    .adapt_state          (adapt_state),
    .adapt_fill_busy      (adapt_fill_busy),
    .adapt_done           (adapt_done),
    .adapt_abort          (adapt_abort),
    .adapt_nosig          (adapt_nosig),
    .align_lag            (align_lag),
    .align_d8             (align_d8),
    .ginv_i               (ginv_i),
    .ginv_q               (ginv_q),
    .rd_req               (rd_req),
    .rd_sel               (rd_sel),
    .cap_addr             (cap_addr),
    .tbl_addr             (tbl_addr),
    .rd_ack               (rd_ack),
    .rd_data              (rd_data),
    .cfg_valid            (cfg_valid),
    .cfg_data             (cfg_data),
    .cfg_ready            (cfg_ready),
    .lane_lrst            (lane_lrst),
    .lane_idle            (lane_idle),
    .lane_live            (lane_live),
    .lane_fill            (lane_fill),
    .lane_cfg_pending     (lane_cfg_pending),
    .lane_underflow       (lane_underflow)
  );

  // ---------------------------------------------------------------------------
  // Adaptation engine
  // ---------------------------------------------------------------------------
  logic [3:0]   ref_beat;
  logic [3:0]   tw_valid;
  logic [6:0]   tw_addr;
  logic [63:0]  tw_data;
  logic [3:0]   tw_ready;

  assign ref_beat = {bbin3_tvalid & bbin3_tready,
                     bbin2_tvalid & bbin2_tready,
                     bbin1_tvalid & bbin1_tready,
                     bbin0_tvalid & bbin0_tready};

  dtx_adapt u_adapt (
    .clk            (bbclk),
    .rst            (bb_rst),
    .test_mode      (test_mode),
    .start          (adapt_start),
    .chain          (adapt_chain),
    .mu_shift       (adapt_mu_shift),
    .lag_min        (adapt_lag_min),
    .ref_beat       (ref_beat),
    .ref_data       ({bbin3_tdata, bbin2_tdata, bbin1_tdata, bbin0_tdata}),
    .fb_beat        (fbin_tvalid & fbin_tready),
    .fb_data        (fbin_tdata),
    .lane_underflow (lane_underflow),
    .busy           (adapt_busy),
    .state          (adapt_state),
    .done_pulse     (adapt_done),
    .abort_pulse    (adapt_abort),
    .nosig_pulse    (adapt_nosig),
    .align_lag      (align_lag),
    .align_d8       (align_d8),
    .ginv_i         (ginv_i),
    .ginv_q         (ginv_q),
    .rd_req         (rd_req),
    .rd_sel         (rd_sel),
    .cap_addr       (cap_addr),
    .tbl_addr       (tbl_addr),
    .rd_ack         (rd_ack),
    .rd_data        (rd_data),
    .tw_valid       (tw_valid),
    .tw_addr        (tw_addr),
    .tw_data        (tw_data),
    .tw_ready       (tw_ready),
    .fill_busy      (adapt_fill_busy)
  );

  // ---------------------------------------------------------------------------
  // Stream slices
  // ---------------------------------------------------------------------------
  logic [31:0] lane0_tdata;
  logic        lane0_tvalid;
  logic        lane0_tready;
  logic [31:0] lane1_tdata;
  logic        lane1_tvalid;
  logic        lane1_tready;
  logic [31:0] lane2_tdata;
  logic        lane2_tvalid;
  logic        lane2_tready;
  logic [31:0] lane3_tdata;
  logic        lane3_tvalid;
  logic        lane3_tready;

  dtx_stream_slice u_slice0 (
    .clk              (bbclk),
    .rst              (bb_in_reset),
    .lane_lrst        (lane_lrst[0]),
    .lane_cfg_pending (lane_cfg_pending[0]),
    .lane_fill        (lane_fill[0]),
    .s_tdata          (bbin0_tdata),
    .s_tvalid         (bbin0_tvalid),
    .s_tready         (bbin0_tready),
    .m_tdata          (lane0_tdata),
    .m_tvalid         (lane0_tvalid),
    .m_tready         (lane0_tready)
  );

  dtx_stream_slice u_slice1 (
    .clk              (bbclk),
    .rst              (bb_in_reset),
    .lane_lrst        (lane_lrst[1]),
    .lane_cfg_pending (lane_cfg_pending[1]),
    .lane_fill        (lane_fill[1]),
    .s_tdata          (bbin1_tdata),
    .s_tvalid         (bbin1_tvalid),
    .s_tready         (bbin1_tready),
    .m_tdata          (lane1_tdata),
    .m_tvalid         (lane1_tvalid),
    .m_tready         (lane1_tready)
  );

  dtx_stream_slice u_slice2 (
    .clk              (bbclk),
    .rst              (bb_in_reset),
    .lane_lrst        (lane_lrst[2]),
    .lane_cfg_pending (lane_cfg_pending[2]),
    .lane_fill        (lane_fill[2]),
    .s_tdata          (bbin2_tdata),
    .s_tvalid         (bbin2_tvalid),
    .s_tready         (bbin2_tready),
    .m_tdata          (lane2_tdata),
    .m_tvalid         (lane2_tvalid),
    .m_tready         (lane2_tready)
  );

  dtx_stream_slice u_slice3 (
    .clk              (bbclk),
    .rst              (bb_in_reset),
    .lane_lrst        (lane_lrst[3]),
    .lane_cfg_pending (lane_cfg_pending[3]),
    .lane_fill        (lane_fill[3]),
    .s_tdata          (bbin3_tdata),
    .s_tvalid         (bbin3_tvalid),
    .s_tready         (bbin3_tready),
    .m_tdata          (lane3_tdata),
    .m_tvalid         (lane3_tvalid),
    .m_tready         (lane3_tready)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  assign scan_out[7:0] = 8'd0;

  dtx_lane #(.NUM_PATHS(NUM_PATHS)) u_lane0 (
    .lclk            (lclk0),
    .lrst_n          (lrst0_n),
    .bbclk           (bbclk),
    .bbrst_n         (lane_bbrst_n),
    .bb_tdata        (lane0_tdata),
    .bb_tvalid       (lane0_tvalid),
    .bb_tready       (lane0_tready),
    .tw_valid        (tw_valid[0]),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data),
    .tw_ready        (tw_ready[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_data        (cfg_data[15:0]),
    .cfg_ready       (cfg_ready[0]),
    .sts_cfg_pending (lane_cfg_pending[0]),
    .sts_lrst        (lane_lrst[0]),
    .sts_idle        (lane_idle[0]),
    .sts_live        (lane_live[0]),
    .sts_fill        (lane_fill[0]),
    .sts_underflow   (lane_underflow[0]),
    .dac_phase_a     (dac0_phase_a),
    .dac_weight_a    (dac0_weight_a),
    .dac_phase_b     (dac0_phase_b),
    .dac_weight_b    (dac0_weight_b),
    .scan_in         (scan_in[23:8]),
    .scan_out        (scan_out[23:8]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  dtx_lane #(.NUM_PATHS(NUM_PATHS)) u_lane1 (
    .lclk            (lclk1),
    .lrst_n          (lrst1_n),
    .bbclk           (bbclk),
    .bbrst_n         (lane_bbrst_n),
    .bb_tdata        (lane1_tdata),
    .bb_tvalid       (lane1_tvalid),
    .bb_tready       (lane1_tready),
    .tw_valid        (tw_valid[1]),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data),
    .tw_ready        (tw_ready[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_data        (cfg_data[31:16]),
    .cfg_ready       (cfg_ready[1]),
    .sts_cfg_pending (lane_cfg_pending[1]),
    .sts_lrst        (lane_lrst[1]),
    .sts_idle        (lane_idle[1]),
    .sts_live        (lane_live[1]),
    .sts_fill        (lane_fill[1]),
    .sts_underflow   (lane_underflow[1]),
    .dac_phase_a     (dac1_phase_a),
    .dac_weight_a    (dac1_weight_a),
    .dac_phase_b     (dac1_phase_b),
    .dac_weight_b    (dac1_weight_b),
    .scan_in         (scan_in[39:24]),
    .scan_out        (scan_out[39:24]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  dtx_lane #(.NUM_PATHS(NUM_PATHS)) u_lane2 (
    .lclk            (lclk2),
    .lrst_n          (lrst2_n),
    .bbclk           (bbclk),
    .bbrst_n         (lane_bbrst_n),
    .bb_tdata        (lane2_tdata),
    .bb_tvalid       (lane2_tvalid),
    .bb_tready       (lane2_tready),
    .tw_valid        (tw_valid[2]),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data),
    .tw_ready        (tw_ready[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_data        (cfg_data[47:32]),
    .cfg_ready       (cfg_ready[2]),
    .sts_cfg_pending (lane_cfg_pending[2]),
    .sts_lrst        (lane_lrst[2]),
    .sts_idle        (lane_idle[2]),
    .sts_live        (lane_live[2]),
    .sts_fill        (lane_fill[2]),
    .sts_underflow   (lane_underflow[2]),
    .dac_phase_a     (dac2_phase_a),
    .dac_weight_a    (dac2_weight_a),
    .dac_phase_b     (dac2_phase_b),
    .dac_weight_b    (dac2_weight_b),
    .scan_in         (scan_in[55:40]),
    .scan_out        (scan_out[55:40]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  dtx_lane #(.NUM_PATHS(NUM_PATHS)) u_lane3 (
    .lclk            (lclk3),
    .lrst_n          (lrst3_n),
    .bbclk           (bbclk),
    .bbrst_n         (lane_bbrst_n),
    .bb_tdata        (lane3_tdata),
    .bb_tvalid       (lane3_tvalid),
    .bb_tready       (lane3_tready),
    .tw_valid        (tw_valid[3]),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data),
    .tw_ready        (tw_ready[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_data        (cfg_data[63:48]),
    .cfg_ready       (cfg_ready[3]),
    .sts_cfg_pending (lane_cfg_pending[3]),
    .sts_lrst        (lane_lrst[3]),
    .sts_idle        (lane_idle[3]),
    .sts_live        (lane_live[3]),
    .sts_fill        (lane_fill[3]),
    .sts_underflow   (lane_underflow[3]),
    .dac_phase_a     (dac3_phase_a),
    .dac_weight_a    (dac3_weight_a),
    .dac_phase_b     (dac3_phase_b),
    .dac_weight_b    (dac3_weight_b),
    .scan_in         (scan_in[71:56]),
    .scan_out        (scan_out[71:56]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

endmodule
