// -----------------------------------------------------------------------------
// dtx_align.sv    Lag search, fractional delay and loop gain
// -----------------------------------------------------------------------------

module dtx_align (
  input  logic               clk,
  input  logic               rst,
  input  logic               align_go,
  input  logic               gain_go,
  input  logic               stream_go,
  input  logic [7:0]         lag_min,
  output logic               ref_read,
  output logic [9:0]         ref_index,
  output logic               fb_read,
  output logic [9:0]         fb_index,
  input  logic [31:0]        ref_sample,
  input  logic [31:0]        fb_sample,
  output logic               mul_valid,
  output logic [3:0]         mul_tag,
  output logic signed [16:0] mul_a0,
  output logic signed [16:0] mul_b0,
  output logic signed [16:0] mul_a1,
  output logic signed [16:0] mul_b1,
  input  logic               product_valid,
  input  logic [3:0]         product_tag,
  input  logic signed [33:0] product0,
  input  logic signed [33:0] product1,
  output logic               lag_done,
  output logic               gain_done,
  output logic               no_signal,
  output logic [8:0]         lag,
  output logic signed [3:0]  d8,
  output logic signed [15:0] ginv_i,
  output logic signed [15:0] ginv_q,
  output logic               sample_valid,
  input  logic               sample_ready,
  output logic signed [15:0] sample_r_i,
  output logic signed [15:0] sample_r_q,
  output logic [31:0]        sample_fb
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam logic [7:0] LAG_LIMIT      = 8'd240;
  localparam logic [9:0] WINDOW_FILL    = 10'd15;
  localparam logic [9:0] LAST_ITERATION = 10'd526;
  localparam logic [9:0] FIRST_ALIGNED  = 10'd512;
  localparam logic [8:0] LAST_ALIGNED   = 9'd507;

  localparam logic [3:0] TAG_ENV_FB   = 4'd0;
  localparam logic [3:0] TAG_ENV_REF  = 4'd1;
  localparam logic [3:0] TAG_FD_FIRST = 4'd2;
  localparam logic [3:0] TAG_FD       = 4'd3;
  localparam logic [3:0] TAG_FD_LAST  = 4'd4;
  localparam logic [3:0] TAG_XI       = 4'd5;
  localparam logic [3:0] TAG_XQ       = 4'd6;
  localparam logic [3:0] TAG_POWER    = 4'd7;
  localparam logic [3:0] TAG_CORRELATION     = 4'd8;

  // Fractional-delay rows for d8 = -4 .. 4, taps k = -3 .. 4
  localparam logic signed [15:0] FD_TAPS [9][8] = '{
    '{ 16'sd1359, -16'sd2939,  16'sd9969,  16'sd9969, -16'sd2939,  16'sd1359,  -16'sd624,   16'sd230},
    '{ 16'sd1148, -16'sd2455,  16'sd7335, 16'sd12409, -16'sd3041,  16'sd1382,  -16'sd642,   16'sd248},
    '{  16'sd806, -16'sd1711,  16'sd4663, 16'sd14418, -16'sd2632,  16'sd1169,  -16'sd548,   16'sd219},
    '{  16'sd401,  -16'sd847,  16'sd2156, 16'sd15794, -16'sd1627,   16'sd701,  -16'sd331,   16'sd137},
    '{    16'sd0,     16'sd0,     16'sd0, 16'sd16384,     16'sd0,     16'sd0,     16'sd0,     16'sd0},
    '{ -16'sd337,   16'sd714, -16'sd1658, 16'sd16100,  16'sd2198,  -16'sd864,   16'sd409,  -16'sd178},
    '{ -16'sd568,  16'sd1212, -16'sd2728, 16'sd14944,  16'sd4834, -16'sd1774,   16'sd836,  -16'sd372},
    '{ -16'sd674,  16'sd1450, -16'sd3191, 16'sd13021,  16'sd7695, -16'sd2576,  16'sd1205,  -16'sd546},
    '{ -16'sd658,  16'sd1433, -16'sd3101, 16'sd10518, 16'sd10518, -16'sd3101,  16'sd1433,  -16'sd658}
  };

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------

  typedef enum logic [4:0] {
    PHASE_IDLE,
    PHASE_CORRELATE,
    PHASE_DRAIN,
    PHASE_PEAK,
    PHASE_SLOPE,
    PHASE_FRACTION,
    PHASE_FILTER,
    PHASE_ROUND,
    PHASE_GAIN,
    PHASE_HANDOFF,
    PHASE_RESUME,
    PHASE_POWER,
    PHASE_MAGNITUDE,
    PHASE_NORMALIZE,
    PHASE_SQUARE_I,
    PHASE_SQUARE_Q,
    PHASE_DENOMINATOR,
    PHASE_NUMERATOR,
    PHASE_DIVIDE,
    PHASE_RESULT
  } phase_t;

  phase_t     phase;
  logic [3:0] step;
  logic [9:0] iteration;
  logic [8:0] aligned;
  logic [9:0] tap_origin;
  logic       streaming;

  logic [7:0] lag_first;
  logic       correlating;
  logic [2:0] pair;
  logic [2:0] tap;

  assign lag_first   = (lag_min > LAG_LIMIT) ? LAG_LIMIT : lag_min;
  assign correlating = (iteration >= WINDOW_FILL);
  assign pair        = 3'(step - 4'd5);
  assign tap         = 3'(step - 4'd1);

  logic signed [15:0] ref_i;
  logic signed [15:0] ref_q;
  logic signed [15:0] fb_i;
  logic signed [15:0] fb_q;

  assign ref_i = ref_sample[15:0];
  assign ref_q = ref_sample[31:16];
  assign fb_i  = fb_sample[15:0];
  assign fb_q  = fb_sample[31:16];

  logic signed [33:0] product_sum;
  logic signed [33:0] product_difference;

  assign product_sum        = product0 + product1;
  assign product_difference = product0 - product1;

  // ---------------------------------------------------------------------------
  // Datapath registers
  // ---------------------------------------------------------------------------

  logic [31:0]        ref_hold;
  logic [31:0]        fb_hold;
  logic [15:0]        env_ref;
  logic [15:0]        window [16];
  logic [39:0]        correlation [16];
  logic [3:0]         peak_scan;
  logic signed [35:0] filter_i;
  logic signed [35:0] filter_q;
  logic signed [15:0] r_i;
  logic signed [15:0] r_q;
  logic signed [41:0] sum_i;
  logic signed [41:0] sum_q;
  logic signed [41:0] power;

  logic signed [15:0] hold_i;
  logic signed [15:0] hold_q;
  logic signed [15:0] fb_hold_i;
  logic signed [15:0] fb_hold_q;
  logic signed [15:0] coefficient;

  assign hold_i      = ref_hold[15:0];
  assign hold_q      = ref_hold[31:16];
  assign fb_hold_i   = fb_hold[15:0];
  assign fb_hold_q   = fb_hold[31:16];

  always_comb begin
    case (d8)
      -4'sd4:  coefficient = FD_TAPS[0][tap];
      -4'sd3:  coefficient = FD_TAPS[1][tap];
      -4'sd2:  coefficient = FD_TAPS[2][tap];
      -4'sd1:  coefficient = FD_TAPS[3][tap];
      4'sd1:   coefficient = FD_TAPS[5][tap];
      4'sd2:   coefficient = FD_TAPS[6][tap];
      4'sd3:   coefficient = FD_TAPS[7][tap];
      4'sd4:   coefficient = FD_TAPS[8][tap];
      default: coefficient = FD_TAPS[4][tap];
    endcase
  end

  // ---------------------------------------------------------------------------
  // Memory reads and multiplier operands
  // ---------------------------------------------------------------------------

  always_comb begin
    ref_read  = 1'b0;
    ref_index = '0;
    fb_read   = 1'b0;
    fb_index  = '0;
    mul_valid = 1'b0;
    mul_tag   = TAG_ENV_FB;
    mul_a0    = '0;
    mul_b0    = '0;
    mul_a1    = '0;
    mul_b1    = '0;

    case (phase)
      // Envelopes, then the sixteen lags in pairs
      PHASE_CORRELATE: begin
        fb_index  = {2'b00, lag_first} + iteration;
        ref_index = iteration - WINDOW_FILL;
        fb_read   = (step == 4'd0);
        ref_read  = (step == 4'd0) & correlating;

        if (step == 4'd1) begin
          mul_valid = 1'b1;
          mul_tag   = TAG_ENV_FB;
          mul_a0    = 17'(fb_i);
          mul_b0    = 17'(fb_i);
          mul_a1    = 17'(fb_q);
          mul_b1    = 17'(fb_q);
        end else if (step == 4'd2) begin
          mul_valid = correlating;
          mul_tag   = TAG_ENV_REF;
          mul_a0    = 17'(hold_i);
          mul_b0    = 17'(hold_i);
          mul_a1    = 17'(hold_q);
          mul_b1    = 17'(hold_q);
        end else if (step >= 4'd5) begin
          mul_valid = correlating;
          mul_tag   = TAG_CORRELATION | {1'b0, pair};
          mul_a0    = {1'b0, env_ref};
          mul_b0    = {1'b0, window[{pair, 1'b0}]};
          mul_a1    = {1'b0, env_ref};
          mul_b1    = {1'b0, window[{pair, 1'b1}]};
        end
      end

      // Fractional-delay taps
      PHASE_FILTER: begin
        fb_index  = FIRST_ALIGNED + {1'b0, aligned};
        ref_index = tap_origin - {6'd0, step};
        fb_read   = (step == 4'd0);
        ref_read  = (step <= 4'd7);

        if (step != 4'd0) begin
          mul_valid = 1'b1;
          mul_tag   = (step == 4'd1) ? TAG_FD_FIRST : (step == 4'd8) ? TAG_FD_LAST : TAG_FD;
          mul_a0    = 17'(ref_i);
          mul_b0    = 17'(coefficient);
          mul_a1    = 17'(ref_q);
          mul_b1    = 17'(coefficient);
        end
      end

      // Loop-gain products
      PHASE_GAIN: begin
        mul_valid = 1'b1;
        if (step == 4'd0) begin
          mul_tag = TAG_XI;
          mul_a0  = 17'(fb_hold_i);
          mul_b0  = 17'(r_i);
          mul_a1  = 17'(fb_hold_q);
          mul_b1  = 17'(r_q);
        end else if (step == 4'd1) begin
          mul_tag = TAG_XQ;
          mul_a0  = 17'(fb_hold_q);
          mul_b0  = 17'(r_i);
          mul_a1  = 17'(fb_hold_i);
          mul_b1  = 17'(r_q);
        end else begin
          mul_tag = TAG_POWER;
          mul_a0  = 17'(r_i);
          mul_b0  = 17'(r_i);
          mul_a1  = 17'(r_q);
          mul_b1  = 17'(r_q);
        end
      end

      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Envelope correlation
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (phase == PHASE_CORRELATE && step == 4'd1) begin
      ref_hold <= ref_sample;
    end
  end

  // Feedback envelope window, newest last
  always_ff @(posedge clk) begin
    if (product_valid && product_tag == TAG_ENV_FB) begin
      for (int entry = 0; entry < 15; entry++) begin
        window[entry] <= window[entry + 1];
      end
      window[15] <= product_sum[31:16];
    end
    if (product_valid && product_tag == TAG_ENV_REF) begin
      env_ref <= product_sum[31:16];
    end
  end

  // One pair of read ports serves the accumulation and the peak search
  logic [2:0]  correlation_pair;
  logic [39:0] correlation_even;
  logic [39:0] correlation_odd;
  logic [39:0] correlation_head;

  assign correlation_pair = (phase == PHASE_PEAK) ? peak_scan[3:1] : product_tag[2:0];
  assign correlation_even = correlation[{correlation_pair, 1'b0}];
  assign correlation_odd  = correlation[{correlation_pair, 1'b1}];
  assign correlation_head = peak_scan[0] ? correlation_odd : correlation_even;

  always_ff @(posedge clk) begin
    if (align_go) begin
      for (int entry = 0; entry < 16; entry++) begin
        correlation[entry] <= '0;
      end
    end else if (product_valid && product_tag[3]) begin
      correlation[{product_tag[2:0], 1'b0}] <= correlation_even + {9'd0, product0[30:0]};
      correlation[{product_tag[2:0], 1'b1}] <= correlation_odd + {9'd0, product1[30:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Peak and fractional lag
  // ---------------------------------------------------------------------------

  logic [3:0]         peak;
  logic [39:0]        peak_value;
  logic [39:0]        previous;
  logic               above_pending;
  logic signed [42:0] slope_den;
  logic signed [42:0] slope_num;
  logic [45:0]        threshold;
  logic [2:0]         fraction_count;

  logic [45:0]        num_scaled;
  logic [2:0]         fraction_next;
  logic signed [3:0]  d8_next;

  assign num_scaled    = slope_num[42] ? {-slope_num, 3'b000} : {slope_num, 3'b000};
  assign fraction_next = fraction_count + {2'b00, (num_scaled >= threshold)};

  // den = 0 only when num = 0 too, so the sign alone gives d8 = 0 there
  always_comb begin
    if (slope_num[42]) begin
      d8_next = -$signed({1'b0, fraction_next});
    end else if (slope_num != '0) begin
      d8_next = $signed({1'b0, fraction_next});
    end else begin
      d8_next = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Fractional delay and loop-gain sums
  // ---------------------------------------------------------------------------

  function automatic logic signed [15:0] round_sample(input logic signed [35:0] total);
    logic signed [21:0] shifted;
    logic signed [15:0] result;
    shifted = 22'(total >>> 14);
    if (shifted > 22'sd32767) begin
      result = 16'sd32767;
    end else if (shifted < -22'sd32768) begin
      result = -16'sd32768;
    end else begin
      result = shifted[15:0];
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (phase == PHASE_FILTER && step == 4'd1) begin
      fb_hold <= fb_sample;
    end
  end

  // The rounding constant 8192 enters with the first tap
  always_ff @(posedge clk) begin
    if (product_valid && product_tag == TAG_FD_FIRST) begin
      filter_i <= 36'(product0) + 36'sd8192;
      filter_q <= 36'(product1) + 36'sd8192;
    end
    if (product_valid && product_tag == TAG_FD) begin
      filter_i <= filter_i + 36'(product0);
      filter_q <= filter_q + 36'(product1);
    end
    if (product_valid && product_tag == TAG_FD_LAST) begin
      r_i <= round_sample(filter_i + 36'(product0));
      r_q <= round_sample(filter_q + 36'(product1));
    end
  end

  logic [41:0] magnitude;

  always_ff @(posedge clk) begin
    if (gain_go) begin
      sum_i <= '0;
      sum_q <= '0;
      power <= '0;
    end else if (phase == PHASE_NORMALIZE && magnitude[41:23] != '0) begin
      sum_i <= sum_i >>> 1;
      sum_q <= sum_q >>> 1;
      power <= power >>> 1;
    end else if (product_valid) begin
      if (product_tag == TAG_XI) begin
        sum_i <= sum_i + 42'(product_sum);
      end
      if (product_tag == TAG_XQ) begin
        sum_q <= sum_q + 42'(product_difference);
      end
      if (product_tag == TAG_POWER) begin
        power <= power + 42'(product_sum);
      end
    end
  end

  assign sample_valid = (phase == PHASE_HANDOFF);
  assign sample_r_i   = r_i;
  assign sample_r_q   = r_q;
  assign sample_fb    = fb_hold;

  // ---------------------------------------------------------------------------
  // Loop-gain division
  // ---------------------------------------------------------------------------

  // After normalization the sums fit 24 bits, so every product below is
  // formed by shift and add, and the quotient by restoring division.
  logic signed [23:0] scaled_i;
  logic signed [23:0] scaled_q;
  logic [23:0]        size_i;
  logic [23:0]        size_q;
  logic [63:0]        power_term;

  assign scaled_i   = sum_i[23:0];
  assign scaled_q   = sum_q[23:0];
  assign size_i     = scaled_i[23] ? 24'(-scaled_i) : 24'(scaled_i);
  assign size_q     = scaled_q[23] ? 24'(-scaled_q) : 24'(scaled_q);
  assign power_term = {26'd0, power[22:0], 15'd0};

  logic [63:0] partial;
  logic [63:0] addend;
  logic [23:0] multiplier;
  logic [4:0]  bit_count;
  logic [47:0] denominator;
  logic [14:0] quotient;
  logic [14:0] quotient_i;
  logic        second;

  logic [64:0] difference;
  logic [15:0] quotient_next;
  logic [14:0] quotient_limited;

  assign difference       = {1'b0, partial} - {1'b0, addend};
  assign quotient_next    = {quotient, ~difference[64]};
  assign quotient_limited = quotient_next[15] ? 15'h7fff : quotient_next[14:0];

  function automatic logic signed [15:0] signed_gain(input logic [14:0] size, input logic negative, input logic zero);
    logic signed [15:0] result;
    if (zero) begin
      result = '0;
    end else if (negative) begin
      result = -$signed({1'b0, size});
    end else begin
      result = $signed({1'b0, size});
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      phase          <= PHASE_IDLE;
      step           <= '0;
      iteration      <= '0;
      aligned        <= '0;
      tap_origin     <= '0;
      streaming      <= 1'b0;
      peak           <= '0;
      peak_scan      <= '0;
      peak_value     <= '0;
      fraction_count <= '0;
      lag_done       <= 1'b0;
      gain_done      <= 1'b0;
      no_signal      <= 1'b0;
      lag            <= '0;
      d8             <= '0;
      ginv_i         <= 16'sd16384;
      ginv_q         <= '0;
    end else begin
      lag_done  <= 1'b0;
      gain_done <= 1'b0;

      case (phase)
        PHASE_IDLE: begin
          step <= '0;
          if (align_go) begin
            phase     <= PHASE_CORRELATE;
            iteration <= '0;
          end else if (gain_go | stream_go) begin
            phase      <= PHASE_FILTER;
            aligned    <= '0;
            tap_origin <= FIRST_ALIGNED + 10'd3 - {1'b0, lag};
            streaming  <= stream_go;
          end
        end

        // Steps: 0 read, 1 and 2 envelopes, 5 to 12 the eight product pairs.
        // The pairs wait for step 5 because the reference envelope comes back
        // from the multipliers two cycles after its issue.
        PHASE_CORRELATE: begin
          if (step == 4'd12) begin
            step      <= '0;
            iteration <= iteration + 10'd1;
            if (iteration == LAST_ITERATION) begin
              phase <= PHASE_DRAIN;
            end
          end else begin
            step <= step + 4'd1;
          end
        end

        PHASE_DRAIN: begin
          peak          <= '0;
          peak_scan     <= '0;
          peak_value    <= '0;
          previous      <= '0;
          above_pending <= 1'b0;
          if (product_valid && product_tag == (TAG_CORRELATION | 4'd7)) begin
            phase <= PHASE_PEAK;
          end
        end

        // Strictly greater keeps the first lag of the largest sum. The
        // search builds den = 2b - a - c and num = c - a around the peak as
        // it passes, so no sum is read twice.
        PHASE_PEAK: begin
          if (correlation_head > peak_value) begin
            peak_value    <= correlation_head;
            peak          <= peak_scan;
            slope_den     <= {2'b00, correlation_head, 1'b0} - {3'b000, previous};
            slope_num     <= -{3'b000, previous};
            above_pending <= 1'b1;
          end else if (above_pending) begin
            slope_den     <= slope_den - {3'b000, correlation_head};
            slope_num     <= slope_num + {3'b000, correlation_head};
            above_pending <= 1'b0;
          end
          previous  <= correlation_head;
          peak_scan <= peak_scan + 4'd1;
          if (peak_scan == 4'd15) begin
            phase <= PHASE_SLOPE;
          end
        end

        PHASE_SLOPE: begin
          threshold      <= 46'(slope_den);
          fraction_count <= '0;
          step           <= '0;
          if (peak == 4'd0 || peak == 4'd15) begin
            lag      <= {1'b0, lag_first} + {5'd0, peak};
            d8       <= '0;
            lag_done <= 1'b1;
            phase    <= PHASE_IDLE;
          end else begin
            phase <= PHASE_FRACTION;
          end
        end

        // Thresholds den, 3 den, 5 den and 7 den
        PHASE_FRACTION: begin
          fraction_count <= fraction_next;
          threshold      <= threshold + 46'({slope_den, 1'b0});
          step           <= step + 4'd1;
          if (step == 4'd3) begin
            lag      <= {1'b0, lag_first} + {5'd0, peak};
            d8       <= d8_next;
            lag_done <= 1'b1;
            phase    <= PHASE_IDLE;
          end
        end

        // Steps: 0 to 7 read taps, 1 to 8 multiply them
        PHASE_FILTER: begin
          if (step == 4'd8) begin
            step  <= '0;
            phase <= PHASE_ROUND;
          end else begin
            step <= step + 4'd1;
          end
        end

        PHASE_ROUND: begin
          if (product_valid && product_tag == TAG_FD_LAST) begin
            phase <= streaming ? PHASE_HANDOFF : PHASE_GAIN;
          end
        end

        PHASE_GAIN: begin
          step <= step + 4'd1;
          if (step == 4'd2) begin
            step <= '0;
            if (aligned == LAST_ALIGNED) begin
              phase <= PHASE_POWER;
            end else begin
              aligned    <= aligned + 9'd1;
              tap_origin <= tap_origin + 10'd1;
              phase      <= PHASE_FILTER;
            end
          end
        end

        // The next filter pass waits until the LMS has issued its products
        PHASE_HANDOFF: begin
          if (sample_ready) begin
            aligned    <= aligned + 9'd1;
            tap_origin <= tap_origin + 10'd1;
            phase      <= (aligned == LAST_ALIGNED) ? PHASE_IDLE : PHASE_RESUME;
          end
        end

        PHASE_RESUME: begin
          if (sample_ready) begin
            phase <= PHASE_FILTER;
          end
        end

        PHASE_POWER: begin
          if (product_valid && product_tag == TAG_POWER) begin
            phase <= PHASE_MAGNITUDE;
          end
        end

        PHASE_MAGNITUDE: begin
          phase <= PHASE_NORMALIZE;
        end

        PHASE_NORMALIZE: begin
          if (magnitude[41:23] == '0) begin
            phase <= PHASE_SQUARE_I;
          end
        end

        PHASE_SQUARE_I: begin
          if (bit_count == '0) begin
            phase <= PHASE_SQUARE_Q;
          end
        end

        PHASE_SQUARE_Q: begin
          if (bit_count == '0) begin
            phase <= PHASE_DENOMINATOR;
          end
        end

        PHASE_DENOMINATOR: begin
          if (partial == '0) begin
            ginv_i    <= 16'sd16384;
            ginv_q    <= '0;
            no_signal <= 1'b1;
            gain_done <= 1'b1;
            phase     <= PHASE_IDLE;
          end else begin
            phase <= PHASE_NUMERATOR;
          end
        end

        PHASE_NUMERATOR: begin
          if (bit_count == '0) begin
            phase <= PHASE_DIVIDE;
          end
        end

        PHASE_DIVIDE: begin
          if (bit_count == '0) begin
            phase <= second ? PHASE_RESULT : PHASE_NUMERATOR;
          end
        end

        PHASE_RESULT: begin
          ginv_i    <= signed_gain(quotient_i, scaled_i[23], scaled_i == '0);
          ginv_q    <= signed_gain(quotient, ~scaled_q[23], scaled_q == '0);
          no_signal <= 1'b0;
          gain_done <= 1'b1;
          phase     <= PHASE_IDLE;
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Division datapath
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    case (phase)
      PHASE_MAGNITUDE: begin
        magnitude <= (sum_i[41] ? -sum_i : sum_i) | (sum_q[41] ? -sum_q : sum_q) | power;
      end

      PHASE_NORMALIZE: begin
        magnitude  <= magnitude >> 1;
        partial       <= '0;
        addend     <= {40'd0, size_i};
        multiplier <= size_i;
        bit_count  <= 5'd23;
      end

      PHASE_SQUARE_I,
      PHASE_SQUARE_Q,
      PHASE_NUMERATOR: begin
        if (multiplier[0]) begin
          partial <= partial + addend;
        end
        addend     <= addend << 1;
        multiplier <= multiplier >> 1;
        bit_count  <= bit_count - 5'd1;

        if (bit_count == '0 && phase == PHASE_SQUARE_I) begin
          addend     <= {40'd0, size_q};
          multiplier <= size_q;
          bit_count  <= 5'd23;
        end
        if (bit_count == '0 && phase == PHASE_NUMERATOR) begin
          addend    <= {denominator, 16'd0};
          bit_count <= 5'd15;
        end
      end

      PHASE_DENOMINATOR: begin
        denominator <= partial[47:0];
        addend      <= power_term;
        multiplier  <= size_i;
        bit_count   <= 5'd23;
        second      <= 1'b0;
      end

      // Quotient bit 15 set means at least 32768, which is limited to 32767
      PHASE_DIVIDE: begin
        if (!difference[64]) begin
          partial <= difference[63:0];
        end
        quotient  <= quotient_next[14:0];
        addend    <= addend >> 1;
        bit_count <= bit_count - 5'd1;

        if (bit_count == '0) begin
          quotient <= quotient_limited;
        end
        if (bit_count == '0 && !second) begin
          quotient_i <= quotient_limited;
          partial       <= {16'd0, denominator};
          addend     <= power_term;
          multiplier <= size_q;
          bit_count  <= 5'd23;
          second     <= 1'b1;
        end
      end

      default: begin
      end
    endcase
  end

endmodule
