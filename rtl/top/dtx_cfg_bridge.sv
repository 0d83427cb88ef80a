// -----------------------------------------------------------------------------
// dtx_cfg_bridge.sv    APB requests into bbclk, status back to pclk
// -----------------------------------------------------------------------------

module dtx_cfg_bridge (
  input  logic         pclk,
  input  logic         p_rst,

  input  logic [15:0]  lane_ctrl,
  input  logic [1:0]   adapt_chain_p,
  input  logic [3:0]   adapt_mu_shift_p,
  input  logic [7:0]   adapt_lag_min_p,
  input  logic         acc_req,
  input  logic         cmd_commit,
  input  logic [3:0]   acc_index,
  input  logic [10:0]  acc_data,
  output logic         acc_done,
  output logic         acc_error,
  output logic [31:0]  acc_rdata,

  output logic         sts_busy,
  output logic [2:0]   sts_state,
  output logic [3:0]   sts_lane_lrst,
  output logic [3:0]   sts_lane_idle,
  output logic [3:0]   sts_lane_cfg_pending,
  output logic         sts_bb_rst,
  output logic         sts_fill,
  output logic [3:0]   sts_lane_live,
  output logic [6:0]   irq_events,

  input  logic         bbclk,
  input  logic         bb_rst_sync,
  output logic         bb_rst,

  output logic         adapt_start,
  output logic [1:0]   adapt_chain,
  output logic [3:0]   adapt_mu_shift,
  output logic [7:0]   adapt_lag_min,
  input  logic         adapt_busy,
  input  logic [2:0]   adapt_state,
  input  logic         adapt_fill_busy,
  input  logic         adapt_done,
  input  logic         adapt_abort,
  input  logic         adapt_nosig,
  input  logic [8:0]   align_lag,
  input  logic [3:0]   align_d8,
  input  logic [15:0]  ginv_i,
  input  logic [15:0]  ginv_q,
  output logic         rd_req,
  output logic [1:0]   rd_sel,
  output logic [10:0]  cap_addr,
  output logic [8:0]   tbl_addr,
  input  logic         rd_ack,
  input  logic [31:0]  rd_data,

  output logic [3:0]   cfg_valid,
  output logic [63:0]  cfg_data,
  input  logic [3:0]   cfg_ready,
  input  logic [3:0]   lane_lrst,
  input  logic [3:0]   lane_idle,
  input  logic [3:0]   lane_live,
  input  logic [3:0]   lane_fill,
  input  logic [3:0]   lane_cfg_pending,
  input  logic [3:0]   lane_underflow
);

  // ---------------------------------------------------------------------------
  // Request indices
  // ---------------------------------------------------------------------------
  // Requests carry the register's word index. The configuration request uses
  // LANE_CTRL's index and carries the ADAPT_CFG fields above LANE_CTRL.
  localparam logic [3:0]  IDX_LANE_CTRL  = 4'h1;
  localparam logic [3:0]  IDX_ADAPT_CMD  = 4'h3;
  localparam logic [3:0]  IDX_ALIGN      = 4'h7;
  localparam logic [3:0]  IDX_LOOP_GAIN  = 4'h8;
  localparam logic [3:0]  IDX_CAP_DATA   = 4'hA;
  localparam logic [3:0]  IDX_TBL_GAIN_I = 4'hC;
  localparam logic [3:0]  IDX_TBL_GAIN_Q = 4'hD;

  localparam logic [15:0] LANE_CTRL_RESET = 16'h8000;
  localparam logic [3:0]  MU_SHIFT_RESET  = 4'd6;
  localparam logic [7:0]  LAG_MIN_LIMIT   = 8'd240;

  logic         req;
  logic [3:0]   req_index;
  logic [29:0]  req_data;
  logic         req_replay;
  logic         req_b;
  logic         ack;
  logic         ack_p;
  logic [31:0]  resp_data;
  logic         resp_error;

  // ---------------------------------------------------------------------------
  // bbclk reset status
  // ---------------------------------------------------------------------------
  // The top's reset synchronizer is the one place that samples bbrst_n, so a
  // pulse is a reset everywhere or nowhere. A bbclk reset of any width holds
  // the domain in reset until pclk has seen hold_req and acknowledged it with
  // its request low. The pclk side of this handshake runs without reset so
  // that a pclk domain in reset acknowledges at once. hold_req rises only
  // after the synchronized reset ends, so pclk also takes the held reset
  // itself as a level, which the handshake keeps high long enough to be seen.
  logic         hold_req;
  logic         hold_req_p;
  logic         hold_ack;
  logic         hold_ack_b;
  logic         bb_rst_seen_p;
  logic         bb_rst_p;

  dtx_sync2 u_hold_req_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (hold_req),
    .q   (hold_req_p)
  );

  dtx_sync2 #(.RESET_VALUE(1'b1)) u_hold_ack_sync (
    .clk (bbclk),
    .rst (bb_rst_sync),
    .d   (hold_ack),
    .q   (hold_ack_b)
  );

  dtx_sync2 u_bb_rst_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (bb_rst),
    .q   (bb_rst_seen_p)
  );

  assign bb_rst_p = hold_req_p | bb_rst_seen_p;

  always_ff @(posedge pclk) begin
    hold_ack <= hold_req_p & ~req;
  end

  always_ff @(posedge bbclk) begin
    if (bb_rst_sync) begin
      bb_rst   <= 1'b1;
      hold_req <= 1'b0;
    end else if (bb_rst && !hold_req && !hold_ack_b) begin
      hold_req <= 1'b1;
    end else if (hold_req && hold_ack_b) begin
      bb_rst   <= 1'b0;
      hold_req <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // pclk side of the request handshake
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    P_IDLE,
    P_BUSY,
    P_CLOSE
  } p_state_t;

  p_state_t     p_state;
  logic [29:0]  master_copy;
  logic [29:0]  copy_sent;
  logic         copy_valid;
  logic         replay_due;
  logic         access_open;
  logic         launch_ready;
  logic         launch_replay;
  logic         launch_access;
  logic         answered;
  logic         go;
  logic         go_ack_p;

  dtx_sync2 #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk (pclk),
    .rst (p_rst),
    .d   (ack),
    .q   (ack_p)
  );

  // The replay goes ahead of a waiting access, so an ADAPT_CMD written after
  // ADAPT_CFG always starts with the new configuration.
  assign master_copy   = {adapt_lag_min_p, adapt_mu_shift_p, adapt_chain_p, lane_ctrl};
  assign replay_due    = ~copy_valid | (master_copy != copy_sent);
  assign access_open   = acc_req & ~acc_done;
  assign launch_ready  = (p_state == P_IDLE) & ~bb_rst_p & ~ack_p & ~go & ~go_ack_p;
  assign launch_replay = launch_ready & replay_due;
  assign launch_access = launch_ready & ~replay_due & access_open;
  assign answered      = (p_state == P_BUSY) & ack_p & ~bb_rst_p;

  always_ff @(posedge pclk) begin
    if (p_rst) begin
      p_state    <= P_IDLE;
      req        <= 1'b0;
      copy_valid <= 1'b0;
      acc_done   <= 1'b0;
      acc_error  <= 1'b0;
    end else begin
      case (p_state)
        P_IDLE: begin
          if (launch_replay || launch_access) begin
            req     <= 1'b1;
            p_state <= P_BUSY;
          end
        end
        P_BUSY: begin
          if (bb_rst_p || ack_p) begin
            req     <= 1'b0;
            p_state <= P_CLOSE;
          end
        end
        P_CLOSE: begin
          if (!ack_p) begin
            p_state <= P_IDLE;
          end
        end
        default: p_state <= P_IDLE;
      endcase

      if (bb_rst_p) begin
        copy_valid <= 1'b0;
      end else if (answered && req_replay) begin
        copy_valid <= 1'b1;
      end

      // An access fails if bbclk is in reset when it starts or while it waits.
      if (access_open && bb_rst_p) begin
        acc_done  <= 1'b1;
        acc_error <= 1'b1;
      end else if (answered && !req_replay) begin
        acc_done  <= 1'b1;
        acc_error <= resp_error;
      end else begin
        acc_done  <= 1'b0;
      end
    end
  end

  // Request fields are held without reset, so that bbclk never sees them move
  // under a request that pclk reset has just withdrawn.
  always_ff @(posedge pclk) begin
    if (launch_replay) begin
      req_index  <= IDX_LANE_CTRL;
      req_data   <= master_copy;
      req_replay <= 1'b1;
    end else if (launch_access) begin
      req_index  <= acc_index;
      req_data   <= {19'd0, acc_data};
      req_replay <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (answered && req_replay) begin
      copy_sent <= req_data;
    end
    if (answered && !req_replay) begin
      acc_rdata <= resp_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Start command
  // ---------------------------------------------------------------------------
  // bbclk only holds the start that its request carried, and performs it once
  // the write has ended with OKAY at the APB. go is the one record of that
  // outcome. A pclk reset must not clear it, or a start already answered OKAY
  // would be lost, so it falls only on the acknowledge from bbclk, or while
  // bbclk is in reset, where a start has nothing left to do. The next request
  // waits until the four phases of go have ended.
  always_ff @(posedge pclk) begin
    if (bb_rst_p || go_ack_p) begin
      go <= 1'b0;
    end else if (cmd_commit) begin
      go <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // bbclk side of the request handshake
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    B_SETTLE,
    B_IDLE,
    B_EXEC,
    B_READ,
    B_ACK
  } b_state_t;

  b_state_t     b_state;
  logic [3:0]   index_b;
  logic [29:0]  data_b;
  logic         memory_read;
  logic         reads_blocked;
  logic         read_dropped;
  logic         shadow_valid;
  logic [15:0]  lane_ctrl_b;
  logic [1:0]   chain_b;
  logic [3:0]   mu_shift_b;
  logic [7:0]   lag_min_b;
  logic         start_held;
  logic         go_b;
  logic         go_seen;

  // This synchronizer keeps running through a bbclk reset, so that the
  // request is already seen low when the domain leaves reset.
  dtx_sync2 u_req_sync (
    .clk (bbclk),
    .rst (1'b0),
    .d   (req),
    .q   (req_b)
  );

  always_comb begin
    case (index_b)
      IDX_CAP_DATA,
      IDX_TBL_GAIN_I,
      IDX_TBL_GAIN_Q: memory_read = 1'b1;
      default:        memory_read = 1'b0;
    endcase
  end

  assign reads_blocked = adapt_busy | adapt_fill_busy;

  // A request withdrawn by a pclk reset before it is answered gets no
  // acknowledge. B_SETTLE waits for the request to be seen low after reset.
  always_ff @(posedge bbclk) begin
    if (bb_rst) begin
      b_state      <= B_SETTLE;
      ack          <= 1'b0;
      rd_req       <= 1'b0;
      adapt_start  <= 1'b0;
      start_held   <= 1'b0;
      shadow_valid <= 1'b0;
      lane_ctrl_b  <= LANE_CTRL_RESET;
      chain_b      <= 2'd0;
      mu_shift_b   <= MU_SHIFT_RESET;
      lag_min_b    <= 8'd0;
    end else begin
      rd_req      <= 1'b0;
      adapt_start <= go_b & ~go_seen & start_held;
      case (b_state)
        B_SETTLE: begin
          if (!req_b) begin
            b_state <= B_IDLE;
          end
        end
        B_IDLE: begin
          if (req_b) begin
            b_state <= B_EXEC;
          end
        end
        B_EXEC: begin
          if (!req_b) begin
            b_state <= B_IDLE;
          end else if (memory_read && !reads_blocked) begin
            rd_req  <= 1'b1;
            b_state <= B_READ;
          end else begin
            ack     <= 1'b1;
            b_state <= B_ACK;
            if (index_b == IDX_LANE_CTRL) begin
              shadow_valid <= 1'b1;
              lane_ctrl_b  <= data_b[15:0];
              chain_b      <= data_b[17:16];
              mu_shift_b   <= data_b[21:18];
              lag_min_b    <= (data_b[29:22] > LAG_MIN_LIMIT) ? LAG_MIN_LIMIT : data_b[29:22];
            end
            if (index_b == IDX_ADAPT_CMD) begin
              start_held <= data_b[0];
            end
          end
        end
        B_READ: begin
          if (rd_ack) begin
            if (read_dropped || !req_b) begin
              b_state <= B_IDLE;
            end else begin
              ack     <= 1'b1;
              b_state <= B_ACK;
            end
          end
        end
        B_ACK: begin
          if (!req_b) begin
            ack     <= 1'b0;
            b_state <= B_IDLE;
          end
        end
        default: b_state <= B_SETTLE;
      endcase
    end
  end

  // The acknowledge of go mirrors it without reset, so a bbclk domain in
  // reset acknowledges at once and starts nothing.
  dtx_sync2 u_go_sync (
    .clk (bbclk),
    .rst (1'b0),
    .d   (go),
    .q   (go_b)
  );

  always_ff @(posedge bbclk) begin
    go_seen <= go_b;
  end

  dtx_sync2 u_go_ack_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (go_seen),
    .q   (go_ack_p)
  );

  // Captured request and response, held without reset
  always_ff @(posedge bbclk) begin
    if (b_state == B_IDLE && req_b) begin
      index_b <= req_index;
      data_b  <= req_data;
    end
  end

  always_ff @(posedge bbclk) begin
    if (b_state == B_EXEC) begin
      read_dropped <= 1'b0;
    end else if (b_state == B_READ && !req_b) begin
      read_dropped <= 1'b1;
    end
  end

  always_ff @(posedge bbclk) begin
    if (b_state == B_EXEC) begin
      resp_error <= memory_read & reads_blocked;
      case (index_b)
        IDX_ALIGN:     resp_data <= {16'd0, align_d8, 3'd0, align_lag};
        IDX_LOOP_GAIN: resp_data <= {ginv_q, ginv_i};
        default:       resp_data <= 32'd0;
      endcase
    end else if (b_state == B_READ && rd_ack) begin
      resp_data <= rd_data;
    end
  end

  // Engine read port
  always_comb begin
    case (index_b)
      IDX_TBL_GAIN_I: rd_sel = 2'd1;
      IDX_TBL_GAIN_Q: rd_sel = 2'd2;
      default:        rd_sel = 2'd0;
    endcase
  end

  assign cap_addr = data_b[10:0];
  assign tbl_addr = data_b[8:0];

  // Engine configuration
  assign adapt_chain    = chain_b;
  assign adapt_mu_shift = mu_shift_b;
  assign adapt_lag_min  = lag_min_b;

  // ---------------------------------------------------------------------------
  // Lane configuration
  // ---------------------------------------------------------------------------
  // A lane gets its word once the shadow holds a replay, whenever the word
  // changes, and again while the lane reports its copy pending. The word last
  // offered stays in lane_cfg and is compared against the shadow.
  logic [3:0][6:0] lane_word;
  logic [3:0][6:0] lane_cfg;
  logic [3:0]      lane_sent;
  logic [3:0]      lane_due;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_word[lane] = {lane_ctrl_b[15:12], lane_ctrl_b[8 + lane], lane_ctrl_b[4 + lane], lane_ctrl_b[lane]};
      lane_due[lane]  = shadow_valid & ~cfg_valid[lane]
                      & (~lane_sent[lane] | (lane_word[lane] != lane_cfg[lane]) | (lane_cfg_pending[lane] & cfg_ready[lane]));
      cfg_data[16 * lane +: 16] = {8'd0, lane_cfg[lane][6:3], 1'b0, lane_cfg[lane][2:0]};
    end
  end

  always_ff @(posedge bbclk) begin
    if (bb_rst) begin
      cfg_valid <= 4'd0;
      lane_sent <= 4'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (cfg_valid[lane] && cfg_ready[lane]) begin
          cfg_valid[lane] <= 1'b0;
          lane_sent[lane] <= 1'b1;
        end else if (lane_due[lane]) begin
          cfg_valid[lane] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge bbclk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_due[lane]) begin
        lane_cfg[lane] <= lane_word[lane];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt events to pclk
  // ---------------------------------------------------------------------------
  // Events are gathered in bbclk and sent as one word per four-phase
  // handshake. Bursts closer than the handshake merge into one word, which the
  // sticky IRQ_STATUS bits allow, and no reset on either side can make an
  // event appear.
  logic [6:0]  event_new;
  logic [6:0]  event_held;
  logic [6:0]  event_word;
  logic        event_send;
  logic        event_req;
  logic        event_req_p;
  logic        event_ack;
  logic        event_ack_b;

  assign event_new  = {lane_underflow, adapt_nosig, adapt_abort, adapt_done};
  assign event_send = ~event_req & ~event_ack_b & (|event_held);

  always_ff @(posedge bbclk) begin
    if (bb_rst) begin
      event_req  <= 1'b0;
      event_held <= 7'd0;
    end else if (event_send) begin
      event_req  <= 1'b1;
      event_held <= event_new;
    end else begin
      if (event_req && event_ack_b) begin
        event_req <= 1'b0;
      end
      event_held <= event_held | event_new;
    end
  end

  always_ff @(posedge bbclk) begin
    if (event_send) begin
      event_word <= event_held;
    end
  end

  dtx_sync2 u_event_req_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (event_req),
    .q   (event_req_p)
  );

  always_ff @(posedge pclk) begin
    event_ack <= event_req_p;
  end

  dtx_sync2 #(.RESET_VALUE(1'b1)) u_event_ack_sync (
    .clk (bbclk),
    .rst (bb_rst),
    .d   (event_ack),
    .q   (event_ack_b)
  );

  always_ff @(posedge pclk) begin
    if (p_rst) begin
      irq_events <= 7'd0;
    end else if (event_req_p && !event_ack) begin
      irq_events <= event_word;
    end else begin
      irq_events <= 7'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Status to pclk
  // ---------------------------------------------------------------------------
  // The engine's state with its busy and fill, and the lanes' levels, go to
  // pclk as one word per four-phase handshake, so a read of STATUS returns
  // the status of one bbclk edge. A word is taken at the first edge after a
  // change at which the handshake is free, and held while the request is
  // raised. The handshake stops in a bbclk reset, so from the time pclk sees
  // the reset until the first word after it, STATUS shows the state that the
  // engine holds in reset and the lanes' levels through their own
  // synchronizers. The pclk side runs without reset, so the last word stays
  // valid through a pclk reset.
  localparam logic [4:0] ENGINE_RESET_WORD = {1'b0, 3'd1, 1'b1};

  logic [24:0] status_now;
  logic [24:0] status_word;
  logic        status_sent;
  logic        status_send;
  logic        status_req;
  logic        status_req_p;
  logic        status_ack;
  logic        status_ack_b;
  logic [24:0] status_word_p;
  logic        status_valid_p;
  logic [19:0] lane_status_p;
  logic [24:0] status_shown;
  logic        engine_busy_p;
  logic        engine_fill_p;
  logic [3:0]  lane_fill_p;

  assign status_now  = {adapt_busy, adapt_state, adapt_fill_busy,
                        lane_lrst, lane_idle, lane_cfg_pending, lane_fill, lane_live};
  assign status_send = ~status_req & ~status_ack_b & (~status_sent | (status_now != status_word));

  always_ff @(posedge bbclk) begin
    if (bb_rst) begin
      status_req  <= 1'b0;
      status_sent <= 1'b0;
    end else if (status_send) begin
      status_req  <= 1'b1;
      status_sent <= 1'b1;
    end else if (status_ack_b) begin
      status_req  <= 1'b0;
    end
  end

  always_ff @(posedge bbclk) begin
    if (status_send) begin
      status_word <= status_now;
    end
  end

  dtx_sync2 u_status_req_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (status_req),
    .q   (status_req_p)
  );

  always_ff @(posedge pclk) begin
    status_ack <= status_req_p;
  end

  dtx_sync2 #(.RESET_VALUE(1'b1)) u_status_ack_sync (
    .clk (bbclk),
    .rst (bb_rst),
    .d   (status_ack),
    .q   (status_ack_b)
  );

  always_ff @(posedge pclk) begin
    if (status_req_p && !status_ack) begin
      status_word_p <= status_word;
    end
  end

  always_ff @(posedge pclk) begin
    if (bb_rst_p) begin
      status_valid_p <= 1'b0;
    end else if (status_req_p && !status_ack) begin
      status_valid_p <= 1'b1;
    end
  end

  // The lanes' levels are independent bits, each through its own synchronizer
  dtx_sync2 #(.WIDTH(20)) u_lane_status_sync (
    .clk (pclk),
    .rst (p_rst),
    .d   ({lane_lrst, lane_idle, lane_cfg_pending, lane_fill, lane_live}),
    .q   (lane_status_p)
  );

  assign status_shown = status_valid_p ? status_word_p : {ENGINE_RESET_WORD, lane_status_p};
  assign {engine_busy_p, sts_state, engine_fill_p,
          sts_lane_lrst, sts_lane_idle, sts_lane_cfg_pending, lane_fill_p, sts_lane_live} = status_shown;

  assign sts_busy   = engine_busy_p | engine_fill_p;
  assign sts_fill   = engine_fill_p | (|lane_fill_p);
  assign sts_bb_rst = bb_rst_p;

endmodule
