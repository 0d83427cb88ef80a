// -----------------------------------------------------------------------------
// dtx_stream_slice.sv    Two-entry register slice to a lane's stream port
// -----------------------------------------------------------------------------

module dtx_stream_slice (
  input  logic        clk,
  input  logic        rst,

  input  logic        lane_lrst,
  input  logic        lane_cfg_pending,
  input  logic        lane_fill,
  input  logic        lane_enable,

  input  logic [31:0] s_tdata,
  input  logic        s_tvalid,
  output logic        s_tready,

  output logic [31:0] m_tdata,
  output logic        m_tvalid,
  input  logic        m_tready
);

  logic        blocked;
  logic        push;
  logic        out_free;
  logic        skid_valid;
  logic [31:0] skid_data;

  // The slice is emptied while its lane cannot take traffic, as the lane's own
  // FIFO is, so every stream after a reset or a disable starts with the first
  // beat accepted once tready rises again.
  assign blocked  = lane_lrst | lane_cfg_pending | lane_fill | ~lane_enable;
  assign push     = s_tvalid & s_tready;
  assign out_free = ~m_tvalid | m_tready;

  // Occupancy
  always_ff @(posedge clk) begin
    if (rst || blocked) begin
      m_tvalid   <= 1'b0;
      skid_valid <= 1'b0;
      s_tready   <= 1'b0;
    end else if (out_free) begin
      m_tvalid   <= skid_valid | push;
      skid_valid <= 1'b0;
      s_tready   <= 1'b1;
    end else if (push) begin
      skid_valid <= 1'b1;
      s_tready   <= 1'b0;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        m_tdata <= skid_data;
      end else if (push) begin
        m_tdata <= s_tdata;
      end
    end else if (push) begin
      skid_data <= s_tdata;
    end
  end

endmodule
