// -----------------------------------------------------------------------------
// dtx_stream_slice.sv    Two-entry register slice to a lane's stream port
// -----------------------------------------------------------------------------

module dtx_stream_slice (
  input  logic        clk,
  input  logic        rst,

  input  logic        lane_lrst,
  input  logic        lane_cfg_pending,
  input  logic        lane_fill,

  input  logic [31:0] s_tdata,
  input  logic        s_tvalid,
  output logic        s_tready,

  output logic [31:0] m_tdata,
  output logic        m_tvalid,
  input  logic        m_tready
);

  logic        lane_closed;
  logic        ready_q;
  logic        push;
  logic        out_free;
  logic        skid_next;
  logic        skid_valid;
  logic [31:0] skid_data;

  // tready is registered for the port budget, so it follows the lane's status
  // one cycle late. A beat taken in that cycle waits in the slice and goes to
  // the lane once it takes beats again. The reset alone acts at once, so no
  // beat is taken at the first edge of a reset.
  assign lane_closed = lane_lrst | lane_cfg_pending | lane_fill;
  assign s_tready    = ready_q & ~rst;
  assign push        = s_tvalid & s_tready;
  assign out_free    = ~m_tvalid | m_tready;
  assign skid_next   = ~out_free & (skid_valid | push);

  // Occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      m_tvalid   <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      if (out_free) begin
        m_tvalid <= skid_valid | push;
      end
      skid_valid <= skid_next;
      ready_q    <= ~skid_next & ~lane_closed;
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
