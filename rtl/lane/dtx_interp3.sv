// -----------------------------------------------------------------------------
// dtx_interp3.sv    Polyphase 3x interpolator, 45 taps
// -----------------------------------------------------------------------------

module dtx_interp3 #(
  parameter int NUM_PATHS = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  output logic                    in_take,
  output logic                    frame_start,
  input  logic [15:0]             in_i,
  input  logic [15:0]             in_q,
  input  logic                    in_live,
  output logic [16*NUM_PATHS-1:0] out_i,
  output logic [16*NUM_PATHS-1:0] out_q,
  output logic [NUM_PATHS-1:0]    out_live
);

  localparam int TAPS = 15;

  localparam int H3 [45] = '{
      -62,    13,   107,   141,     9,  -214,  -277,    -5,   419,   518,
        8,  -746,  -907,    -9,  1305,  1596,    11, -2446, -3182,   -12,
     6651, 13481, 16354, 13481,  6651,   -12, -3182, -2446,    11,  1596,
     1305,    -9,  -907,  -746,     8,   518,   419,    -5,  -277,  -214,
        9,   141,   107,    13,   -62
  };

  function automatic logic signed [15:0] saturate(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      saturate = 16'sh7fff;
    end else if (value < -34'sd32768) begin
      saturate = 16'sh8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // ===========================================================================
  // Frame counter
  // ===========================================================================

  // A frame is three cycles. Two paths take an input sample in cycles 0 and
  // 1, one path in cycle 0 only.
  logic [1:0] frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame <= 2'd0;
    end else if (frame == 2'd2) begin
      frame <= 2'd0;
    end else begin
      frame <= frame + 2'd1;
    end
  end

  assign frame_start = !rst && (frame == 2'd0);
  assign in_take     = !rst && (frame == 2'd0 || (NUM_PATHS == 2 && frame == 2'd1));

  // ===========================================================================
  // Delay line
  // ===========================================================================

  logic signed [15:0] history [2][TAPS];
  logic               history_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 2; c++) begin
        for (int t = 0; t < TAPS; t++) begin
          history[c][t] <= '0;
        end
      end
      history_live <= 1'b0;
    end else if (in_take) begin
      history[0][0] <= in_i;
      history[1][0] <= in_q;
      for (int c = 0; c < 2; c++) begin
        for (int t = 1; t < TAPS; t++) begin
          history[c][t] <= history[c][t-1];
        end
      end
      history_live <= in_live;
    end
  end

  // ===========================================================================
  // Branch sums
  // ===========================================================================

  // Branch 2 is branch 0 reversed, so one sum over the symmetric pairs and
  // one over their differences give both: branch 0 is half of their sum and
  // branch 2 half of their difference. Branch 1 is symmetric by itself.
  logic signed [16:0] pair_sum [2][7];
  logic signed [16:0] pair_difference [2][7];
  logic signed [33:0] outer_sum_next [2];
  logic signed [33:0] outer_difference_next [2];
  logic signed [33:0] middle_next [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      outer_sum_next[c]        = 34'(history[c][7]) * 34'(2 * H3[21]);
      outer_difference_next[c] = '0;
      middle_next[c]           = 34'(history[c][7]) * 34'(H3[22]);
      for (int t = 0; t < 7; t++) begin
        pair_sum[c][t]           = 17'(history[c][t]) + 17'(history[c][14-t]);
        pair_difference[c][t]    = 17'(history[c][t]) - 17'(history[c][14-t]);
        outer_sum_next[c]        = outer_sum_next[c] + 34'(pair_sum[c][t]) * 34'(H3[3*t] + H3[42-3*t]);
        outer_difference_next[c] = outer_difference_next[c] + 34'(pair_difference[c][t]) * 34'(H3[3*t] - H3[42-3*t]);
        middle_next[c]           = middle_next[c] + 34'(pair_sum[c][t]) * 34'(H3[3*t+1]);
      end
    end
  end

  logic signed [33:0] outer_sum [2];
  logic signed [33:0] outer_difference [2];
  logic signed [33:0] middle [2];
  logic               sum_live;

  always_ff @(posedge clk) begin
    outer_sum        <= outer_sum_next;
    outer_difference <= outer_difference_next;
    middle           <= middle_next;
  end

  // ===========================================================================
  // Rounding
  // ===========================================================================

  logic signed [15:0] branch [2][3];
  logic               branch_live;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      branch[c][0] <= saturate((outer_sum[c] + outer_difference[c] + 34'sd16384) >>> 15);
      branch[c][1] <= saturate((middle[c] + 34'sd8192) >>> 14);
      branch[c][2] <= saturate((outer_sum[c] - outer_difference[c] + 34'sd16384) >>> 15);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_live    <= 1'b0;
      branch_live <= 1'b0;
    end else begin
      sum_live    <= history_live;
      branch_live <= sum_live;
    end
  end

  // ===========================================================================
  // Output order
  // ===========================================================================

  // The branch registers hold the older input's three outputs in frame
  // cycle 0 and the newer input's in cycles 1 and 2. With two paths, the
  // older input's third output waits one cycle in the hold register.
  if (NUM_PATHS == 2) begin : g_order_pair

    logic signed [15:0] held [2];
    logic               held_live;

    always_ff @(posedge clk) begin
      if (frame == 2'd0) begin
        held[0] <= branch[0][2];
        held[1] <= branch[1][2];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        held_live <= 1'b0;
      end else if (frame == 2'd0) begin
        held_live <= branch_live;
      end
    end

    always_ff @(posedge clk) begin
      case (frame)
        2'd0: begin
          out_i <= {branch[0][1], branch[0][0]};
          out_q <= {branch[1][1], branch[1][0]};
        end
        2'd1: begin
          out_i <= {branch[0][0], held[0]};
          out_q <= {branch[1][0], held[1]};
        end
        default: begin
          out_i <= {branch[0][2], branch[0][1]};
          out_q <= {branch[1][2], branch[1][1]};
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        out_live <= '0;
      end else if (frame == 2'd1) begin
        out_live <= {branch_live, held_live};
      end else begin
        out_live <= {2{branch_live}};
      end
    end

  end else begin : g_order_single

    always_ff @(posedge clk) begin
      case (frame)
        2'd0: begin
          out_i <= branch[0][0];
          out_q <= branch[1][0];
        end
        2'd1: begin
          out_i <= branch[0][1];
          out_q <= branch[1][1];
        end
        default: begin
          out_i <= branch[0][2];
          out_q <= branch[1][2];
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        out_live <= '0;
      end else begin
        out_live <= branch_live;
      end
    end

  end

endmodule
