// -----------------------------------------------------------------------------
// dtx_bb_fifo.sv    Baseband stream slave and Gray-coded FIFO
// -----------------------------------------------------------------------------

module dtx_bb_fifo (
  // bbclk write side
  input  logic        bbclk,
  input  logic        wr_flush,
  input  logic        wr_allow,
  input  logic [31:0] bb_tdata,
  input  logic        bb_tvalid,
  output logic        bb_tready,
  output logic        sts_live,
  output logic        sts_underflow,

  // lclk_div4 read side
  input  logic        rd_clk,
  input  logic        rd_flush,
  input  logic        enable,
  input  logic        conj,
  input  logic [3:0]  start_level,
  input  logic        drained,
  input  logic        in_take,
  input  logic        frame_start,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_live,
  output logic        started,
  output logic        flushed
);

  localparam int DEPTH = 16;

  logic [31:0] storage [DEPTH];

  // ===========================================================================
  // Write side
  // ===========================================================================

  logic [4:0]  write_ptr;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray;
  logic [4:0]  read_gray_seen;
  logic [4:0]  read_ptr_seen;
  logic        in_valid;
  logic [31:0] in_data;
  logic        ready;
  logic        take;
  logic [4:0]  write_ptr_next;
  logic [4:0]  occupancy_next;

  // Ready drops in the first cycle of a flush, not one cycle later, so no
  // beat is taken while the logic behind the port is in reset.
  assign bb_tready      = ready & ~wr_flush;
  assign take           = bb_tvalid & bb_tready;
  assign write_ptr_next = write_ptr + {4'd0, in_valid};
  assign occupancy_next = write_ptr_next + {4'd0, take} - read_ptr_seen;

  dtx_sync2 #(.WIDTH(5)) u_read_gray_sync (
    .clk (bbclk),
    .rst (1'b0),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      read_ptr_seen[bit_index] = ^(read_gray_seen >> bit_index);
    end
  end

  // Beats are registered at the pins and written one cycle later. The ready
  // flag counts that pending beat, so it never overfills the storage.
  always_ff @(posedge bbclk) begin
    in_data <= bb_tdata;
  end

  always_ff @(posedge bbclk) begin
    if (wr_flush) begin
      write_ptr  <= '0;
      write_gray <= '0;
      in_valid   <= 1'b0;
      ready      <= 1'b0;
    end else begin
      write_ptr  <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
      in_valid   <= take;
      ready      <= wr_allow && (occupancy_next < 5'(DEPTH));
    end
  end

  always_ff @(posedge bbclk) begin
    if (in_valid && !wr_flush) begin
      storage[write_ptr[3:0]] <= in_data;
    end
  end

  // ===========================================================================
  // Read side
  // ===========================================================================

  logic [4:0]  read_ptr;
  logic [4:0]  write_gray_seen;
  logic [4:0]  write_ptr_seen;
  logic [4:0]  occupancy;
  logic [4:0]  start_threshold;
  logic        empty;
  logic        start_now;
  logic        feeding;
  logic        pop;
  logic        underflow;
  logic [4:0]  read_ptr_next;
  logic [31:0] head;
  logic [15:0] head_q;

  dtx_sync2 #(.WIDTH(5)) u_write_gray_sync (
    .clk (rd_clk),
    .rst (1'b0),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      write_ptr_seen[bit_index] = ^(write_gray_seen >> bit_index);
    end
  end

  assign occupancy       = write_ptr_seen - read_ptr;
  assign empty           = occupancy == 5'd0;
  assign start_threshold = (start_level < 4'd2) ? 5'd2 : {1'b0, start_level};
  assign start_now       = frame_start & ~started & enable & drained & (occupancy >= start_threshold);
  assign feeding         = (started & enable) | start_now;
  assign pop             = in_take & feeding & ~empty;
  assign underflow       = in_take & feeding & empty;
  assign read_ptr_next   = read_ptr + {4'd0, pop};
  assign flushed         = read_ptr == write_ptr_seen;

  // With the stream off, the read pointer follows the write pointer, so the
  // FIFO is empty before the gates close.
  always_ff @(posedge rd_clk) begin
    if (rd_flush) begin
      read_ptr  <= '0;
      read_gray <= '0;
      started   <= 1'b0;
    end else if (!enable) begin
      read_ptr  <= write_ptr_seen;
      read_gray <= write_gray_seen;
      started   <= 1'b0;
    end else begin
      read_ptr  <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
      started   <= feeding;
    end
  end

  // Head of the FIFO, conjugated on request
  assign head   = storage[read_ptr[3:0]];
  assign head_q = head[31:16];

  always_comb begin
    out_i    = '0;
    out_q    = '0;
    out_live = feeding;
    if (pop) begin
      out_i = head[15:0];
      if (!conj) begin
        out_q = head_q;
      end else if (head_q == 16'h8000) begin
        out_q = 16'h7fff;
      end else begin
        out_q = -head_q;
      end
    end
  end

  // ===========================================================================
  // Status into bbclk
  // ===========================================================================

  logic underflow_pulse;

  logic live_seen;

  dtx_sync2 u_live_sync (
    .clk (bbclk),
    .rst (1'b0),
    .d   (started),
    .q   (live_seen)
  );

  assign sts_live = live_seen & ~wr_flush;

  dtx_pulse_sync u_underflow_sync (
    .src_clk   (rd_clk),
    .src_rst   (rd_flush),
    .pulse     (underflow),
    .dst_clk   (bbclk),
    .dst_rst   (wr_flush),
    .pulse_out (underflow_pulse)
  );

  logic underflow_seen;

  always_ff @(posedge bbclk) begin
    underflow_seen <= underflow_pulse;
  end

  assign sts_underflow = underflow_seen & ~wr_flush;

endmodule
