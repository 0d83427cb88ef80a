// -----------------------------------------------------------------------------
// dtx_apb_regs.sv    APB slave and register file on pclk
// -----------------------------------------------------------------------------

module dtx_apb_regs (
  input  logic        clk,
  input  logic        rst,

  // Addresses are word aligned, so paddr[1:0] is not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // Bits 31:16 of pwdata belong to no register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  output logic [15:0] lane_ctrl,
  output logic [1:0]  adapt_chain,
  output logic [3:0]  adapt_mu_shift,
  output logic [7:0]  adapt_lag_min,

  output logic        acc_req,
  output logic        cmd_commit,
  output logic [3:0]  acc_index,
  output logic [10:0] acc_data,
  input  logic        acc_done,
  input  logic        acc_error,
  input  logic [31:0] acc_rdata,

  input  logic        sts_busy,
  input  logic [2:0]  sts_state,
  input  logic [3:0]  sts_lane_lrst,
  input  logic [3:0]  sts_lane_idle,
  input  logic [3:0]  sts_lane_cfg_pending,
  input  logic        sts_bb_rst,
  input  logic        sts_fill,
  input  logic [3:0]  sts_lane_live,

  input  logic [6:0]  irq_events
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [3:0]  IDX_ID         = 4'h0;
  localparam logic [3:0]  IDX_LANE_CTRL  = 4'h1;
  localparam logic [3:0]  IDX_ADAPT_CFG  = 4'h2;
  localparam logic [3:0]  IDX_ADAPT_CMD  = 4'h3;
  localparam logic [3:0]  IDX_STATUS     = 4'h4;
  localparam logic [3:0]  IDX_IRQ_STATUS = 4'h5;
  localparam logic [3:0]  IDX_IRQ_ENABLE = 4'h6;
  localparam logic [3:0]  IDX_ALIGN      = 4'h7;
  localparam logic [3:0]  IDX_LOOP_GAIN  = 4'h8;
  localparam logic [3:0]  IDX_CAP_ADDR   = 4'h9;
  localparam logic [3:0]  IDX_CAP_DATA   = 4'hA;
  localparam logic [3:0]  IDX_TBL_ADDR   = 4'hB;
  localparam logic [3:0]  IDX_TBL_GAIN_I = 4'hC;
  localparam logic [3:0]  IDX_TBL_GAIN_Q = 4'hD;

  localparam logic [31:0] ID_VALUE        = 32'h4454_5801;
  localparam logic [15:0] LANE_CTRL_RESET = 16'h8000;
  localparam logic [3:0]  MU_SHIFT_RESET  = 4'd6;

  logic        in_map;
  logic [3:0]  index;
  logic        setup;
  logic        complete;
  logic        write_local;
  logic        remote;
  logic [31:0] read_word;
  logic [10:0] request_data;
  logic [31:0] status_word;

  // Interrupt bits are kept as {underflow[3:0], nosig, abort, done}.
  logic [6:0]  irq_status;
  logic [6:0]  irq_enable;
  logic [6:0]  irq_clear;
  logic [10:0] cap_addr;
  logic [6:0]  tbl_entry;
  logic [1:0]  tbl_chain;

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  assign in_map      = (paddr[11:6] == 6'd0);
  assign index       = paddr[5:2];
  assign setup       = psel & ~penable;
  assign complete    = psel & penable & pready;
  assign write_local = complete & pwrite & in_map;

  // A start is performed only once its write has ended with OKAY, which no
  // later pclk reset can take back
  assign cmd_commit  = complete & ~pslverr & pwrite & in_map & (index == IDX_ADAPT_CMD);

  // Accesses that go through bbclk
  always_comb begin
    remote = 1'b0;
    if (in_map) begin
      if (pwrite) begin
        remote = (index == IDX_ADAPT_CMD);
      end else begin
        case (index)
          IDX_ALIGN,
          IDX_LOOP_GAIN,
          IDX_CAP_DATA,
          IDX_TBL_GAIN_I,
          IDX_TBL_GAIN_Q: remote = 1'b1;
          default:        remote = 1'b0;
        endcase
      end
    end
  end

  always_comb begin
    case (index)
      IDX_ADAPT_CMD:  request_data = {10'd0, pwdata[0]};
      IDX_CAP_DATA:   request_data = cap_addr;
      IDX_TBL_GAIN_I,
      IDX_TBL_GAIN_Q: request_data = {2'd0, tbl_chain, tbl_entry};
      default:        request_data = 11'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Local read data
  // ---------------------------------------------------------------------------
  assign status_word = {4'd0, sts_lane_live, 6'd0, sts_fill, sts_bb_rst,
                        sts_lane_cfg_pending, sts_lane_idle, sts_lane_lrst,
                        sts_state, sts_busy};

  always_comb begin
    read_word = 32'd0;
    if (in_map) begin
      case (index)
        IDX_ID:         read_word = ID_VALUE;
        IDX_LANE_CTRL:  read_word = {16'd0, lane_ctrl};
        IDX_ADAPT_CFG:  read_word = {16'd0, adapt_lag_min, adapt_mu_shift, 2'd0, adapt_chain};
        IDX_STATUS:     read_word = status_word;
        IDX_IRQ_STATUS: read_word = {24'd0, irq_status[6:3], 1'b0, irq_status[2:0]};
        IDX_IRQ_ENABLE: read_word = {24'd0, irq_enable[6:3], 1'b0, irq_enable[2:0]};
        IDX_CAP_ADDR:   read_word = {21'd0, cap_addr};
        IDX_TBL_ADDR:   read_word = {22'd0, tbl_chain, 1'b0, tbl_entry};
        default:        read_word = 32'd0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Bus response
  // ---------------------------------------------------------------------------
  // The address is decoded at the end of the setup phase and the response
  // registered for the access phase, because the port budget leaves no time
  // for a path from paddr to prdata. The reset is added at the ports, so that
  // an access phase spent in reset ends at once with pslverr, and one that
  // follows the release is answered normally.
  logic pready_q;
  logic pslverr_q;

  assign pready  = pready_q | rst;
  assign pslverr = pslverr_q | rst;

  always_ff @(posedge clk) begin
    if (setup) begin
      pready_q  <= ~remote | sts_bb_rst;
      pslverr_q <= remote & sts_bb_rst;
      prdata    <= (remote || pwrite) ? 32'd0 : read_word;
    end else if (rst) begin
      pready_q  <= 1'b1;
      pslverr_q <= 1'b0;
      prdata    <= 32'd0;
    end else if (acc_done) begin
      pready_q  <= 1'b1;
      pslverr_q <= acc_error;
      prdata    <= acc_error ? 32'd0 : acc_rdata;
    end
  end

  // A request raised in the last cycle of reset stands, and one raised
  // earlier is dropped with the access that ended in reset.
  always_ff @(posedge clk) begin
    if (setup) begin
      acc_req <= remote & ~sts_bb_rst;
    end else if (rst || acc_done) begin
      acc_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (setup && remote) begin
      acc_index <= index;
      acc_data  <= request_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Writable registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_ctrl      <= LANE_CTRL_RESET;
      adapt_chain    <= 2'd0;
      adapt_mu_shift <= MU_SHIFT_RESET;
      adapt_lag_min  <= 8'd0;
      irq_enable     <= 7'd0;
      cap_addr       <= 11'd0;
      tbl_entry      <= 7'd0;
      tbl_chain      <= 2'd0;
    end else if (write_local) begin
      case (index)
        IDX_LANE_CTRL:  lane_ctrl  <= pwdata[15:0];
        IDX_ADAPT_CFG: begin
          adapt_chain    <= pwdata[1:0];
          adapt_mu_shift <= pwdata[7:4];
          adapt_lag_min  <= pwdata[15:8];
        end
        IDX_IRQ_ENABLE: irq_enable <= {pwdata[7:4], pwdata[2:0]};
        IDX_CAP_ADDR:   cap_addr   <= pwdata[10:0];
        IDX_TBL_ADDR: begin
          tbl_entry <= pwdata[6:0];
          tbl_chain <= pwdata[9:8];
        end
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupts
  // ---------------------------------------------------------------------------
  // A new event wins over a write-one-to-clear of the same bit.
  assign irq_clear = (write_local && index == IDX_IRQ_STATUS) ? {pwdata[7:4], pwdata[2:0]} : 7'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 7'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq        <= |(irq_status & irq_enable);
    end
  end

endmodule
