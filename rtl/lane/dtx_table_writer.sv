// -----------------------------------------------------------------------------
// dtx_table_writer.sv    Guarded table writes and table fill
// -----------------------------------------------------------------------------

module dtx_table_writer (
  input  logic        bbclk,
  input  logic        bb_rst,
  input  logic        tw_valid,
  input  logic [6:0]  tw_addr,
  input  logic [63:0] tw_data,
  output logic        tw_ready,
  output logic        sts_fill,
  output logic        guard_req,
  output logic [6:0]  guard_addr,
  output logic [63:0] guard_word,
  input  logic        guard_ack,
  output logic        ram_wen,
  output logic [6:0]  ram_waddr,
  output logic [63:0] ram_wdata
);

  // Unity gain {16384, 0, 0, 0}
  localparam logic [63:0] UNITY_WORD = {16'sd16384, 16'sd0, 16'sd0, 16'sd0};

  typedef enum logic [2:0] {
    WRITER_FILL,
    WRITER_READY,
    WRITER_RAISE,
    WRITER_WRITE,
    WRITER_HOLD,
    WRITER_LOWER
  } writer_state_t;

  writer_state_t state;
  logic          ack_seen;
  logic          write_en;
  logic [6:0]    write_addr;
  logic [63:0]   write_word;
  logic          ready;
  logic          fill;
  logic          take;

  dtx_sync2 u_ack_sync (
    .clk (bbclk),
    .rst (1'b0),
    .d   (guard_ack),
    .q   (ack_seen)
  );

  assign tw_ready = ready & ~bb_rst;
  assign sts_fill = fill | bb_rst;
  assign take     = tw_valid & tw_ready;

  // The guard stays up one cycle after the write, so every lclk read that
  // can overlap the write still sees the guard.
  always_ff @(posedge bbclk) begin
    if (bb_rst) begin
      state      <= WRITER_FILL;
      write_en   <= 1'b0;
      write_addr <= '0;
      write_word <= UNITY_WORD;
      guard_req  <= 1'b0;
      ready      <= 1'b0;
      fill       <= 1'b1;
    end else begin
      case (state)
        WRITER_FILL: begin
          write_en <= 1'b1;
          if (write_en) begin
            write_addr <= write_addr + 7'd1;
          end
          if (write_en && write_addr == 7'd127) begin
            write_en <= 1'b0;
            fill     <= 1'b0;
            state    <= WRITER_READY;
          end
        end
        WRITER_READY: begin
          ready <= !take && !ack_seen;
          if (take) begin
            write_addr <= tw_addr;
            write_word <= tw_data;
            guard_req  <= 1'b1;
            state      <= WRITER_RAISE;
          end
        end
        WRITER_RAISE: begin
          if (ack_seen) begin
            write_en <= 1'b1;
            state    <= WRITER_WRITE;
          end
        end
        WRITER_WRITE: begin
          write_en <= 1'b0;
          state    <= WRITER_HOLD;
        end
        WRITER_HOLD: begin
          guard_req <= 1'b0;
          state     <= WRITER_LOWER;
        end
        default: begin
          if (!ack_seen) begin
            state <= WRITER_READY;
          end
        end
      endcase
    end
  end

  assign guard_addr = write_addr;
  assign guard_word = write_word;
  assign ram_wen    = write_en;
  assign ram_waddr  = write_addr;
  assign ram_wdata  = write_word;

endmodule
