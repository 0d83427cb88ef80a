// -----------------------------------------------------------------------------
// dtx_capture.sv    Reference and feedback capture
// -----------------------------------------------------------------------------

module dtx_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         go,
  input  logic [1:0]   chain,
  input  logic [3:0]   ref_beat,
  input  logic [127:0] ref_data,
  input  logic         fb_beat,
  input  logic [31:0]  fb_data,
  input  logic [3:0]   lane_underflow,
  output logic         ref_we,
  output logic [8:0]   ref_word,
  output logic [63:0]  ref_wdata,
  output logic         fb_we,
  output logic [8:0]   fb_word,
  output logic [63:0]  fb_wdata,
  output logic         done,
  output logic         abort
);

  localparam logic [6:0] STALL_LAST = 7'd63;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic        ref_beat_q;
  logic [31:0] ref_data_q;
  logic        fb_beat_q;
  logic [31:0] fb_data_q;
  logic        underflow_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_beat_q  <= 1'b0;
      fb_beat_q   <= 1'b0;
      underflow_q <= 1'b0;
    end else begin
      ref_beat_q  <= ref_beat[chain];
      fb_beat_q   <= fb_beat;
      underflow_q <= lane_underflow[chain];
    end
  end

  always_ff @(posedge clk) begin
    ref_data_q <= ref_data[32*chain +: 32];
    fb_data_q  <= fb_data;
  end

  // ---------------------------------------------------------------------------
  // Progress
  // ---------------------------------------------------------------------------

  logic        waiting;
  logic        running;
  logic [10:0] ref_count;
  logic [10:0] fb_count;
  logic [6:0]  ref_stall;
  logic [6:0]  fb_stall;

  logic first;
  logic active;
  logic ref_take;
  logic fb_take;
  logic ref_full;
  logic fb_full;
  logic complete;
  logic stalled;
  logic failed;

  // The first accepted reference beat after the start opens both captures
  assign first  = waiting & ref_beat_q;
  assign active = first | running;

  assign ref_take = active & ref_beat_q & ~ref_count[10];
  assign fb_take  = active & fb_beat_q & ~fb_count[10];

  assign ref_full = ref_count[10] | (ref_take & (ref_count == 11'd1023));
  assign fb_full  = fb_count[10] | (fb_take & (fb_count == 11'd1023));
  assign complete = active & ref_full & fb_full;

  // Either stream idle for 64 cycles, counted on accepted beats even when
  // that capture is already full, or a lane underflow
  assign stalled = (~ref_beat_q & (ref_stall == STALL_LAST)) | (~fb_beat_q & (fb_stall == STALL_LAST));
  assign failed  = running & ~complete & (stalled | underflow_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting   <= 1'b0;
      running   <= 1'b0;
      ref_count <= '0;
      fb_count  <= '0;
      ref_stall <= '0;
      fb_stall  <= '0;
      done      <= 1'b0;
      abort     <= 1'b0;
    end else begin
      done  <= complete;
      abort <= failed;

      if (go) begin
        waiting   <= 1'b1;
        running   <= 1'b0;
        ref_count <= '0;
        fb_count  <= '0;
      end else begin
        if (first) begin
          waiting <= 1'b0;
          running <= 1'b1;
        end
        if (complete | failed) begin
          running <= 1'b0;
        end
        if (ref_take) begin
          ref_count <= ref_count + 11'd1;
        end
        if (fb_take) begin
          fb_count <= fb_count + 11'd1;
        end
      end

      // Stall counters
      if (first) begin
        ref_stall <= '0;
        fb_stall  <= {6'd0, ~fb_beat_q};
      end else if (running) begin
        ref_stall <= ref_beat_q ? 7'd0 : ref_stall + 7'd1;
        fb_stall  <= fb_beat_q ? 7'd0 : fb_stall + 7'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sample pairs
  // ---------------------------------------------------------------------------

  logic [31:0] ref_even;
  logic [31:0] fb_even;

  always_ff @(posedge clk) begin
    if (ref_take & ~ref_count[0]) begin
      ref_even <= ref_data_q;
    end
    if (fb_take & ~fb_count[0]) begin
      fb_even <= fb_data_q;
    end
  end

  // Word {sample 2w+1, sample 2w} is written once its odd sample arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_we   <= 1'b0;
      ref_word <= '0;
      fb_we    <= 1'b0;
      fb_word  <= '0;
    end else begin
      ref_we   <= ref_take & ref_count[0];
      ref_word <= ref_count[9:1];
      fb_we    <= fb_take & fb_count[0];
      fb_word  <= fb_count[9:1];
    end
  end

  always_ff @(posedge clk) begin
    if (ref_take & ref_count[0]) begin
      ref_wdata <= {ref_data_q, ref_even};
    end
    if (fb_take & fb_count[0]) begin
      fb_wdata <= {fb_data_q, fb_even};
    end
  end

endmodule
