// -----------------------------------------------------------------------------
// dtx_halfband.sv    Half-band 2x interpolator, first or last stage
// -----------------------------------------------------------------------------

module dtx_halfband #(
  parameter int STAGE     = 2,
  parameter int NUM_PATHS = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_sel,
  input  logic [16*NUM_PATHS-1:0] in_i,
  input  logic [16*NUM_PATHS-1:0] in_q,
  input  logic [NUM_PATHS-1:0]    in_live,
  output logic [16*NUM_PATHS-1:0] out_i,
  output logic [16*NUM_PATHS-1:0] out_q,
  output logic [NUM_PATHS-1:0]    out_live
);

  // HB1 keeps six input samples and HB2 four. The odd output is the input
  // sample at the centre of the filter.
  localparam int TAPS     = (STAGE == 1) ? 6 : 4;
  localparam int CENTER   = (STAGE == 1) ? 2 : 1;
  localparam int PIPELINE = (STAGE == 1) ? 2 : 3;

  function automatic logic signed [15:0] saturate(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      saturate = 16'sh7fff;
    end else if (value < -32'sd32768) begin
      saturate = 16'sh8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // ===========================================================================
  // Input selection and delay line
  // ===========================================================================

  // With two paths a new sample is taken every cycle, sample in_sel of the
  // pair. With one path in_sel = 0 marks the cycle that takes the sample and
  // in_sel = 1 the cycle that repeats it for the odd output.
  logic                take;
  logic signed [15:0]  next_sample [2];
  logic                next_live;

  if (NUM_PATHS == 2) begin : g_select_pair
    assign take           = 1'b1;
    assign next_sample[0] = in_sel ? in_i[31:16] : in_i[15:0];
    assign next_sample[1] = in_sel ? in_q[31:16] : in_q[15:0];
    assign next_live      = in_sel ? in_live[1] : in_live[0];
  end else begin : g_select_single
    assign take           = !in_sel;
    assign next_sample[0] = in_i[15:0];
    assign next_sample[1] = in_q[15:0];
    assign next_live      = in_live[0];
  end

  logic signed [15:0] history [2][TAPS];
  logic               history_live;
  logic               history_fresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 2; c++) begin
        for (int t = 0; t < TAPS; t++) begin
          history[c][t] <= '0;
        end
      end
      history_live  <= 1'b0;
      history_fresh <= 1'b0;
    end else begin
      history_fresh <= take;
      if (take) begin
        for (int c = 0; c < 2; c++) begin
          history[c][0] <= next_sample[c];
          for (int t = 1; t < TAPS; t++) begin
            history[c][t] <= history[c][t-1];
          end
        end
        history_live <= next_live;
      end
    end
  end

  // ===========================================================================
  // Even output
  // ===========================================================================

  logic signed [15:0] even_value [2];
  logic signed [15:0] odd_value [2];
  logic               live [1:PIPELINE];
  logic               fresh [1:PIPELINE-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= PIPELINE; s++) begin
        live[s] <= 1'b0;
      end
      for (int s = 1; s < PIPELINE; s++) begin
        fresh[s] <= 1'b0;
      end
    end else begin
      live[1]  <= history_live;
      fresh[1] <= history_fresh;
      for (int s = 2; s <= PIPELINE; s++) begin
        live[s] <= live[s-1];
      end
      for (int s = 2; s < PIPELINE; s++) begin
        fresh[s] <= fresh[s-1];
      end
    end
  end

  if (STAGE == 1) begin : g_first

    // 240, -1730 and 9682 on the symmetric pairs, then rounding
    logic signed [16:0] outer [2];
    logic signed [16:0] middle [2];
    logic signed [16:0] inner [2];
    logic signed [15:0] center [2];

    always_ff @(posedge clk) begin
      for (int c = 0; c < 2; c++) begin
        outer[c]  <= 17'(history[c][0]) + 17'(history[c][5]);
        middle[c] <= 17'(history[c][1]) + 17'(history[c][4]);
        inner[c]  <= 17'(history[c][2]) + 17'(history[c][3]);
        center[c] <= history[c][CENTER];
      end
    end

    logic signed [31:0] sum [2];

    always_comb begin
      for (int c = 0; c < 2; c++) begin
        sum[c] = 32'(inner[c]) * 32'sd9682 - 32'(middle[c]) * 32'sd1730 + 32'(outer[c]) * 32'sd240 + 32'sd8192;
      end
    end

    always_comb begin
      for (int c = 0; c < 2; c++) begin
        even_value[c] = saturate(sum[c] >>> 14);
        odd_value[c]  = center[c];
      end
    end

  end else begin : g_last

    // 9250 (x1 + x2) - 1058 (x0 + x3) is written as 8192 (x1 + x2) plus
    // 1058 times the difference of the pairs, and 8192 (x1 + x2) joins the
    // sum only after the shift by 13, where it is a plain add.
    logic signed [16:0] inner [2];
    logic signed [17:0] spread [2];
    logic signed [15:0] center [2];

    always_ff @(posedge clk) begin
      for (int c = 0; c < 2; c++) begin
        inner[c]  <= 17'(history[c][1]) + 17'(history[c][2]);
        spread[c] <= 18'(history[c][1]) + 18'(history[c][2]) - 18'(history[c][0]) - 18'(history[c][3]);
        center[c] <= history[c][CENTER];
      end
    end

    logic signed [29:0] spread_scaled [2];
    logic signed [16:0] inner_hold [2];
    logic signed [16:0] tail [2];
    logic signed [15:0] center_hold [2];

    always_comb begin
      for (int c = 0; c < 2; c++) begin
        spread_scaled[c] = (30'(spread[c]) <<< 10) + (30'(spread[c]) <<< 5) + (30'(spread[c]) <<< 1) + 30'sd8192;
      end
    end

    always_ff @(posedge clk) begin
      for (int c = 0; c < 2; c++) begin
        tail[c]        <= 17'(spread_scaled[c] >>> 13);
        inner_hold[c]  <= inner[c];
        center_hold[c] <= center[c];
      end
    end

    always_comb begin
      for (int c = 0; c < 2; c++) begin
        even_value[c] = saturate((32'(inner_hold[c]) + 32'(tail[c])) >>> 1);
        odd_value[c]  = center_hold[c];
      end
    end

  end

  // ===========================================================================
  // Output pair
  // ===========================================================================

  if (NUM_PATHS == 2) begin : g_output_pair
    always_ff @(posedge clk) begin
      out_i <= {odd_value[0], even_value[0]};
      out_q <= {odd_value[1], even_value[1]};
    end
  end else begin : g_output_single
    always_ff @(posedge clk) begin
      out_i <= fresh[PIPELINE-1] ? even_value[0] : odd_value[0];
      out_q <= fresh[PIPELINE-1] ? even_value[1] : odd_value[1];
    end
  end

  assign out_live = {NUM_PATHS{live[PIPELINE]}};

endmodule
