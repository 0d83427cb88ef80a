// -----------------------------------------------------------------------------
// dtx_lane.sv    One transmit lane, baseband stream to RF-DAC
// -----------------------------------------------------------------------------

module dtx_lane #(
  parameter int NUM_PATHS = 2
) (
  input  logic                   lclk,
  input  logic                   lrst_n,
  input  logic                   bbclk,
  input  logic                   bbrst_n,

  // Baseband stream
  input  logic [31:0]            bb_tdata,
  input  logic                   bb_tvalid,
  output logic                   bb_tready,

  // Table write
  input  logic                   tw_valid,
  input  logic [6:0]             tw_addr,
  input  logic [63:0]            tw_data,
  output logic                   tw_ready,

  // Configuration and status
  input  logic                   cfg_valid,
  input  logic [15:0]            cfg_data,
  output logic                   cfg_ready,
  output logic                   sts_cfg_pending,
  output logic                   sts_lrst,
  output logic                   sts_idle,
  output logic                   sts_live,
  output logic                   sts_fill,
  output logic                   sts_underflow,

  // RF-DAC
  output logic [3*NUM_PATHS-1:0]  dac_phase_a,
  output logic [12*NUM_PATHS-1:0] dac_weight_a,
  output logic [3*NUM_PATHS-1:0]  dac_phase_b,
  output logic [12*NUM_PATHS-1:0] dac_weight_b,

  // Scan, stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]            scan_in,
  input  logic                   scan_en,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]            scan_out,
  input  logic                   test_mode
);

  // ===========================================================================
  // Clock root and control
  // ===========================================================================

  logic        lclk_rst;
  logic        gate_open;
  logic        hb1_sel;
  logic        hb2_sel;
  logic        gclk_full;
  logic        gclk_div2;
  logic        gclk_div4;
  logic        awake;
  logic        lclk_status_req;
  logic        lclk_status_ack;
  logic        rd_flush;
  logic        cfg_enable;
  logic        cfg_mute;
  logic        cfg_conj;
  logic [3:0]  cfg_start_level;
  logic        guard_active;
  logic        guard_ack;
  logic        drained;
  logic        started;
  logic        fifo_flushed;
  logic        bb_rst;
  logic        wr_flush;
  logic        wr_allow;
  logic        guard_req;
  logic [6:0]  guard_addr;
  logic [63:0] guard_word;
  logic        table_wen;
  logic [6:0]  table_waddr;
  logic [63:0] table_wdata;

  dtx_lane_clocks u_clocks (
    .lclk       (lclk),
    .lrst_n     (lrst_n),
    .test_mode  (test_mode),
    .awake      (awake),
    .status_ack (lclk_status_ack),
    .status_req (lclk_status_req),
    .lclk_rst   (lclk_rst),
    .gate_open  (gate_open),
    .hb1_sel    (hb1_sel),
    .hb2_sel    (hb2_sel),
    .gclk_full  (gclk_full),
    .gclk_div2  (gclk_div2),
    .gclk_div4  (gclk_div4)
  );

  dtx_lane_ctrl u_ctrl (
    .lclk            (lclk),
    .lclk_rst        (lclk_rst),
    .gate_open       (gate_open),
    .lclk_status_req (lclk_status_req),
    .lclk_status_ack (lclk_status_ack),
    .awake           (awake),
    .rd_flush        (rd_flush),
    .cfg_enable      (cfg_enable),
    .cfg_mute        (cfg_mute),
    .cfg_conj        (cfg_conj),
    .cfg_start_level (cfg_start_level),
    .guard_active    (guard_active),
    .guard_ack       (guard_ack),
    .drained         (drained),
    .started         (started),
    .fifo_flushed    (fifo_flushed),
    .bbclk           (bbclk),
    .bbrst_n         (bbrst_n),
    .bb_rst          (bb_rst),
    .wr_flush        (wr_flush),
    .wr_allow        (wr_allow),
    .guard_req       (guard_req),
    .table_fill      (sts_fill),
    .cfg_valid       (cfg_valid),
    .cfg_data        (cfg_data),
    .cfg_ready       (cfg_ready),
    .sts_cfg_pending (sts_cfg_pending),
    .sts_lrst        (sts_lrst),
    .sts_idle        (sts_idle)
  );

  // ===========================================================================
  // Baseband input and table writes, bbclk
  // ===========================================================================

  logic                 in_take;
  logic                 frame_start;
  logic [15:0]          fifo_i;
  logic [15:0]          fifo_q;
  logic                 fifo_live;

  dtx_bb_fifo u_fifo (
    .bbclk         (bbclk),
    .wr_flush      (wr_flush),
    .wr_allow      (wr_allow),
    .bb_tdata      (bb_tdata),
    .bb_tvalid     (bb_tvalid),
    .bb_tready     (bb_tready),
    .sts_live      (sts_live),
    .sts_underflow (sts_underflow),
    .rd_clk        (gclk_div4),
    .rd_flush      (rd_flush),
    .enable        (cfg_enable),
    .conj          (cfg_conj),
    .start_level   (cfg_start_level),
    .drained       (drained),
    .in_take       (in_take),
    .frame_start   (frame_start),
    .out_i         (fifo_i),
    .out_q         (fifo_q),
    .out_live      (fifo_live),
    .started       (started),
    .flushed       (fifo_flushed)
  );

  dtx_table_writer u_writer (
    .bbclk      (bbclk),
    .bb_rst     (bb_rst),
    .tw_valid   (tw_valid),
    .tw_addr    (tw_addr),
    .tw_data    (tw_data),
    .tw_ready   (tw_ready),
    .sts_fill   (sts_fill),
    .guard_req  (guard_req),
    .guard_addr (guard_addr),
    .guard_word (guard_word),
    .guard_ack  (guard_ack),
    .ram_wen    (table_wen),
    .ram_waddr  (table_waddr),
    .ram_wdata  (table_wdata)
  );

  // ===========================================================================
  // Interpolation chain
  // ===========================================================================

  logic [16*NUM_PATHS-1:0] interp_i;
  logic [16*NUM_PATHS-1:0] interp_q;
  logic [NUM_PATHS-1:0]    interp_live;
  logic [16*NUM_PATHS-1:0] hb1_i;
  logic [16*NUM_PATHS-1:0] hb1_q;
  logic [NUM_PATHS-1:0]    hb1_live;
  logic [16*NUM_PATHS-1:0] hb2_i;
  logic [16*NUM_PATHS-1:0] hb2_q;
  logic [NUM_PATHS-1:0]    hb2_live;

  dtx_interp3 #(
    .NUM_PATHS (NUM_PATHS)
  ) u_interp3 (
    .clk         (gclk_div4),
    .rst         (lclk_rst),
    .in_take     (in_take),
    .frame_start (frame_start),
    .in_i        (fifo_i),
    .in_q        (fifo_q),
    .in_live     (fifo_live),
    .out_i       (interp_i),
    .out_q       (interp_q),
    .out_live    (interp_live)
  );

  dtx_halfband #(
    .STAGE     (1),
    .NUM_PATHS (NUM_PATHS)
  ) u_hb1 (
    .clk      (gclk_div2),
    .rst      (lclk_rst),
    .in_sel   (hb1_sel),
    .in_i     (interp_i),
    .in_q     (interp_q),
    .in_live  (interp_live),
    .out_i    (hb1_i),
    .out_q    (hb1_q),
    .out_live (hb1_live)
  );

  dtx_halfband #(
    .STAGE     (2),
    .NUM_PATHS (NUM_PATHS)
  ) u_hb2 (
    .clk      (gclk_full),
    .rst      (lclk_rst),
    .in_sel   (hb2_sel),
    .in_i     (hb1_i),
    .in_q     (hb1_q),
    .in_live  (hb1_live),
    .out_i    (hb2_i),
    .out_q    (hb2_q),
    .out_live (hb2_live)
  );

  // ===========================================================================
  // Sample paths and their tables
  // ===========================================================================

  logic [3*NUM_PATHS-1:0]  path_k;
  logic [12*NUM_PATHS-1:0] path_wl;
  logic [12*NUM_PATHS-1:0] path_wh;
  logic [NUM_PATHS-1:0]    path_live;

  for (genvar p = 0; p < NUM_PATHS; p++) begin : g_path
    logic        ram_ren;
    logic [6:0]  ram_raddr;
    logic [63:0] ram_rdata;

    dtx_table_ram u_table (
      .rclk  (gclk_full),
      .ren   (ram_ren),
      .raddr (ram_raddr),
      .rdata (ram_rdata),
      .wclk  (bbclk),
      .wen   (table_wen),
      .waddr (table_waddr),
      .wdata (table_wdata)
    );

    dtx_sample_path u_path (
      .clk          (gclk_full),
      .rst          (lclk_rst),
      .in_i         (hb2_i[16*p +: 16]),
      .in_q         (hb2_q[16*p +: 16]),
      .in_live      (hb2_live[p]),
      .ram_ren      (ram_ren),
      .ram_raddr    (ram_raddr),
      .ram_rdata    (ram_rdata),
      .guard_active (guard_active),
      .guard_addr   (guard_addr),
      .guard_word   (guard_word),
      .out_k        (path_k[3*p +: 3]),
      .out_wl       (path_wl[12*p +: 12]),
      .out_wh       (path_wh[12*p +: 12]),
      .out_live     (path_live[p])
    );
  end

  // ===========================================================================
  // Sector sequencer and RF-DAC outputs
  // ===========================================================================

  dtx_sector_seq #(
    .NUM_PATHS (NUM_PATHS)
  ) u_sector_seq (
    .clk          (gclk_full),
    .rst          (lclk_rst),
    .enable       (cfg_enable),
    .mute         (cfg_mute),
    .in_k         (path_k),
    .in_wl        (path_wl),
    .in_wh        (path_wh),
    .in_live      (path_live),
    .dac_phase_a  (dac_phase_a),
    .dac_phase_b  (dac_phase_b),
    .dac_weight_a (dac_weight_a),
    .dac_weight_b (dac_weight_b)
  );

  assign scan_out = '0;

endmodule
