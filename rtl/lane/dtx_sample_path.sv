// -----------------------------------------------------------------------------
// dtx_sample_path.sv    Envelope, table gain and polar map of one sample
// -----------------------------------------------------------------------------
// Register stages, last half-band register to out_*:
//   envelope            3
//   table read          2
//   interpolation       2
//   complex multiply    3
//   polar map           4

module dtx_sample_path (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_live,
  output logic        ram_ren,
  output logic [6:0]  ram_raddr,
  input  logic [63:0] ram_rdata,
  input  logic        guard_active,
  input  logic [6:0]  guard_addr,
  input  logic [63:0] guard_word,
  output logic [2:0]  out_k,
  output logic [11:0] out_wl,
  output logic [11:0] out_wh,
  output logic        out_live
);

  localparam int STAGES = 14;

  // Smallest operand whose product with 23170 reaches 2^30, the point at
  // which (operand * 23170) >> 18 passes 4095.
  localparam logic [19:0] PRODUCT_LIMIT = 20'd46342;

  // Quadrant and rotation into the first quadrant: {quadrant, u, v}
  function automatic logic [41:0] rotate(input logic signed [19:0] x,
                                         input logic signed [19:0] y);
    logic [19:0] minus_x;
    logic [19:0] minus_y;
    minus_x = -x;
    minus_y = -y;
    if (x > 0 && y >= 0) begin
      rotate = {2'd0, 20'(x), 20'(y)};
    end else if (x <= 0 && y > 0) begin
      rotate = {2'd1, 20'(y), minus_x};
    end else if (x < 0 && y <= 0) begin
      rotate = {2'd2, minus_x, minus_y};
    end else if (x >= 0 && y < 0) begin
      rotate = {2'd3, minus_y, 20'(x)};
    end else begin
      rotate = '0;
    end
  endfunction

  // ===========================================================================
  // Sample and live delay
  // ===========================================================================

  logic signed [15:0] sample_i [1:7];
  logic signed [15:0] sample_q [1:7];
  logic               live [1:STAGES];

  always_ff @(posedge clk) begin
    sample_i[1] <= in_i;
    sample_q[1] <= in_q;
    for (int s = 2; s <= 7; s++) begin
      sample_i[s] <= sample_i[s-1];
      sample_q[s] <= sample_q[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= STAGES; s++) begin
        live[s] <= 1'b0;
      end
    end else begin
      live[1] <= in_live;
      for (int s = 2; s <= STAGES; s++) begin
        live[s] <= live[s-1];
      end
    end
  end

  // ===========================================================================
  // Envelope and sector
  // ===========================================================================

  // 16x4 nibble products of the squares, the top nibble signed
  logic signed [19:0] square_i [4];
  logic signed [19:0] square_q [4];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 3; n++) begin
      square_i[n] <= signed'(in_i) * signed'({1'b0, in_i[4*n +: 4]});
      square_q[n] <= signed'(in_q) * signed'({1'b0, in_q[4*n +: 4]});
    end
    square_i[3] <= signed'(in_i) * signed'(in_i[15:12]);
    square_q[3] <= signed'(in_q) * signed'(in_q[15:12]);
  end

  logic signed [31:0] power_i;
  logic signed [31:0] power_q;

  always_ff @(posedge clk) begin
    power_i <= 32'(square_i[0]) + (32'(square_i[1]) <<< 4) + (32'(square_i[2]) <<< 8) + (32'(square_i[3]) <<< 12);
    power_q <= 32'(square_q[0]) + (32'(square_q[1]) <<< 4) + (32'(square_q[2]) <<< 8) + (32'(square_q[3]) <<< 12);
  end

  // Sector: rotation in the second stage, comparison in the third
  logic [1:0]  sector_quadrant;
  logic [19:0] sector_u;
  logic [19:0] sector_v;
  logic [41:0] sector_rotation;

  assign sector_rotation = rotate(20'(sample_i[1]), 20'(sample_q[1]));

  always_ff @(posedge clk) begin
    sector_quadrant <= sector_rotation[41:40];
    sector_u        <= sector_rotation[39:20];
    sector_v        <= sector_rotation[19:0];
  end

  // Bits 31:19 of the squared envelope, which is at most 2^31
  logic [12:0] envelope;
  logic [3:0]  envelope_bin;
  logic [7:0]  envelope_frac;
  logic [6:0]  table_addr;
  logic [7:0]  table_frac;

  assign envelope      = 13'((power_i + power_q) >> 19);
  assign envelope_bin  = envelope[12] ? 4'd15 : envelope[11:8];
  assign envelope_frac = envelope[12] ? 8'd255 : envelope[7:0];

  always_ff @(posedge clk) begin
    table_addr <= {sector_quadrant, sector_v > sector_u, envelope_bin};
    table_frac <= envelope_frac;
  end

  assign ram_ren   = live[3];
  assign ram_raddr = table_addr;

  // ===========================================================================
  // Table read and guard
  // ===========================================================================

  logic [6:0]  read_addr;
  logic [7:0]  read_frac;
  logic        guard_match;
  logic [63:0] word;
  logic [7:0]  word_frac;

  always_ff @(posedge clk) begin
    read_addr <= table_addr;
    read_frac <= table_frac;
  end

  assign guard_match = guard_active && (read_addr == guard_addr);

  always_ff @(posedge clk) begin
    word      <= guard_match ? guard_word : ram_rdata;
    word_frac <= read_frac;
  end

  // ===========================================================================
  // Bin interpolation
  // ===========================================================================

  logic signed [15:0] step_gain_i;
  logic signed [15:0] step_gain_q;
  logic signed [19:0] step_i_low;
  logic signed [19:0] step_i_high;
  logic signed [19:0] step_q_low;
  logic signed [19:0] step_q_high;
  logic signed [16:0] gain_i;
  logic signed [16:0] gain_q;

  // Slope times each nibble of the fraction, gain carried alongside
  always_ff @(posedge clk) begin
    step_i_low  <= signed'(word[31:16]) * signed'({1'b0, word_frac[3:0]});
    step_i_high <= signed'(word[31:16]) * signed'({1'b0, word_frac[7:4]});
    step_q_low  <= signed'(word[15:0]) * signed'({1'b0, word_frac[3:0]});
    step_q_high <= signed'(word[15:0]) * signed'({1'b0, word_frac[7:4]});
    step_gain_i <= word[63:48];
    step_gain_q <= word[47:32];
  end

  always_ff @(posedge clk) begin
    gain_i <= 17'(step_gain_i) + 17'((24'(step_i_low) + (24'(step_i_high) <<< 4)) >>> 8);
    gain_q <= 17'(step_gain_q) + 17'((24'(step_q_low) + (24'(step_q_high) <<< 4)) >>> 8);
  end

  // ===========================================================================
  // Complex multiply
  // ===========================================================================

  logic signed [15:0] mult_i;
  logic signed [15:0] mult_q;

  assign mult_i = sample_i[7];
  assign mult_q = sample_q[7];

  // 16x4 nibble products, the top nibble of each gain signed
  logic signed [20:0] ii [4];
  logic signed [20:0] qq [4];
  logic signed [20:0] iq [4];
  logic signed [20:0] qi [4];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 3; n++) begin
      ii[n] <= mult_i * signed'({1'b0, gain_i[4*n +: 4]});
      qq[n] <= mult_q * signed'({1'b0, gain_q[4*n +: 4]});
      iq[n] <= mult_i * signed'({1'b0, gain_q[4*n +: 4]});
      qi[n] <= mult_q * signed'({1'b0, gain_i[4*n +: 4]});
    end
    ii[3] <= mult_i * signed'(gain_i[16:12]);
    qq[3] <= mult_q * signed'(gain_q[16:12]);
    iq[3] <= mult_i * signed'(gain_q[16:12]);
    qi[3] <= mult_q * signed'(gain_i[16:12]);
  end

  logic signed [21:0] real_part [4];
  logic signed [21:0] imag_part [4];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      real_part[n] <= 22'(ii[n]) - 22'(qq[n]);
      imag_part[n] <= 22'(iq[n]) + 22'(qi[n]);
    end
  end

  // Both sums are below 2^33 in magnitude, so 20 bits hold the result
  logic signed [33:0] real_sum;
  logic signed [33:0] imag_sum;
  logic signed [19:0] product_i;
  logic signed [19:0] product_q;

  always_comb begin
    real_sum = '0;
    imag_sum = '0;
    for (int n = 0; n < 4; n++) begin
      real_sum = real_sum + (34'(real_part[n]) <<< (4 * n));
      imag_sum = imag_sum + (34'(imag_part[n]) <<< (4 * n));
    end
  end

  always_ff @(posedge clk) begin
    product_i <= 20'(real_sum >>> 14);
    product_q <= 20'(imag_sum >>> 14);
  end

  // ===========================================================================
  // Polar map
  // ===========================================================================

  logic [41:0] polar_rotation;
  logic [1:0]  polar_quadrant;
  logic [19:0] polar_u;
  logic [19:0] polar_v;

  assign polar_rotation = rotate(product_i, product_q);

  always_ff @(posedge clk) begin
    polar_quadrant <= polar_rotation[41:40];
    polar_u        <= polar_rotation[39:20];
    polar_v        <= polar_rotation[19:0];
  end

  // Lower octant (v <= u): the difference weighs phase k, the scaled v phase k+1
  logic        polar_lower;
  logic        lower;
  logic [2:0]  octant;
  logic [15:0] difference;
  logic [15:0] smaller;
  logic        smaller_saturates;

  assign polar_lower = (polar_v <= polar_u);

  always_ff @(posedge clk) begin
    lower             <= polar_lower;
    octant            <= {polar_quadrant, !polar_lower};
    difference        <= 16'((polar_lower ? (polar_u - polar_v) : (polar_v - polar_u)) >> 4);
    smaller           <= polar_lower ? polar_v[15:0] : polar_u[15:0];
    smaller_saturates <= polar_lower ? (polar_v >= PRODUCT_LIMIT) : (polar_u >= PRODUCT_LIMIT);
  end

  // 23170 = 22528 + 642, summed in the next stage
  logic [2:0]  scaled_octant;
  logic        scaled_lower;
  logic        scaled_saturates;
  logic [29:0] scaled_high;
  logic [29:0] scaled_low;
  logic [11:0] difference_weight;

  always_ff @(posedge clk) begin
    scaled_octant     <= octant;
    scaled_lower      <= lower;
    scaled_saturates  <= smaller_saturates;
    scaled_high       <= (30'(smaller) << 14) + (30'(smaller) << 12) + (30'(smaller) << 11);
    scaled_low        <= (30'(smaller) << 9) + (30'(smaller) << 7) + (30'(smaller) << 1);
    difference_weight <= (difference[15:12] != 4'd0) ? 12'd4095 : difference[11:0];
  end

  logic [11:0] scaled_weight;

  assign scaled_weight = scaled_saturates ? 12'd4095 : 12'((scaled_high + scaled_low) >> 18);

  always_ff @(posedge clk) begin
    out_k  <= scaled_octant;
    out_wl <= scaled_lower ? difference_weight : scaled_weight;
    out_wh <= scaled_lower ? scaled_weight : difference_weight;
  end

  assign out_live = live[STAGES];

endmodule
