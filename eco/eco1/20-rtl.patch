diff -ruN a/rtl/top/dtx_align.sv b/rtl/top/dtx_align.sv
--- a/rtl/top/dtx_align.sv
+++ b/rtl/top/dtx_align.sv
@@ -47,7 +47,11 @@
   localparam logic [9:0] WINDOW_FILL    = 10'd15;
   localparam logic [9:0] LAST_ITERATION = 10'd526;
   localparam logic [9:0] FIRST_ALIGNED  = 10'd512;
-  localparam logic [8:0] LAST_ALIGNED   = 9'd507;
+  localparam logic [9:0] LAST_ALIGNED   = 10'd507;
+  localparam logic [9:0] SEARCH_FIRST   = 10'd260;
+  localparam logic [9:0] SEARCH_LAST    = 10'd759;
+
+  localparam logic signed [3:0] LAST_CANDIDATE = 4'sd4;
 
   localparam logic [3:0] TAG_ENV_FB   = 4'd0;
   localparam logic [3:0] TAG_ENV_REF  = 4'd1;
@@ -59,12 +63,8 @@
   localparam logic [3:0] TAG_POWER    = 4'd7;
   localparam logic [3:0] TAG_CORRELATION     = 4'd8;
 
-  // Fractional-delay rows for d8 = -4 .. 4, taps k = -3 .. 4
-  localparam logic signed [15:0] FD_TAPS [9][8] = '{
-    '{ 16'sd1359, -16'sd2939,  16'sd9969,  16'sd9969, -16'sd2939,  16'sd1359,  -16'sd624,   16'sd230},
-    '{ 16'sd1148, -16'sd2455,  16'sd7335, 16'sd12409, -16'sd3041,  16'sd1382,  -16'sd642,   16'sd248},
-    '{  16'sd806, -16'sd1711,  16'sd4663, 16'sd14418, -16'sd2632,  16'sd1169,  -16'sd548,   16'sd219},
-    '{  16'sd401,  -16'sd847,  16'sd2156, 16'sd15794, -16'sd1627,   16'sd701,  -16'sd331,   16'sd137},
+  // Fractional-delay rows for |d8| = 0 .. 4, taps k = -3 .. 4
+  localparam logic signed [15:0] FD_TAPS [5][8] = '{
     '{    16'sd0,     16'sd0,     16'sd0, 16'sd16384,     16'sd0,     16'sd0,     16'sd0,     16'sd0},
     '{ -16'sd337,   16'sd714, -16'sd1658, 16'sd16100,  16'sd2198,  -16'sd864,   16'sd409,  -16'sd178},
     '{ -16'sd568,  16'sd1212, -16'sd2728, 16'sd14944,  16'sd4834, -16'sd1774,   16'sd836,  -16'sd372},
@@ -81,8 +81,7 @@
     PHASE_CORRELATE,
     PHASE_DRAIN,
     PHASE_PEAK,
-    PHASE_SLOPE,
-    PHASE_FRACTION,
+    PHASE_CANDIDATE,
     PHASE_FILTER,
     PHASE_ROUND,
     PHASE_GAIN,
@@ -91,10 +90,13 @@
     PHASE_POWER,
     PHASE_MAGNITUDE,
     PHASE_NORMALIZE,
+    PHASE_SCALE,
     PHASE_SQUARE_I,
     PHASE_SQUARE_Q,
     PHASE_DENOMINATOR,
     PHASE_NUMERATOR,
+    PHASE_PRODUCT,
+    PHASE_MATCH,
     PHASE_DIVIDE,
     PHASE_RESULT
   } phase_t;
@@ -102,9 +104,10 @@
   phase_t     phase;
   logic [3:0] step;
   logic [9:0] iteration;
-  logic [8:0] aligned;
+  logic [9:0] aligned;
   logic [9:0] tap_origin;
   logic       streaming;
+  logic       searching;
 
   logic [7:0] lag_first;
   logic       correlating;
@@ -161,17 +164,23 @@
   assign fb_hold_i   = fb_hold[15:0];
   assign fb_hold_q   = fb_hold[31:16];
 
+  // A negative fraction reads its row backwards, from one sample later
+  logic signed [3:0] candidate;
+  logic signed [3:0] filter_d8;
+  logic [2:0]        filter_row;
+  logic [2:0]        filter_tap;
+
+  assign filter_d8  = searching ? candidate : d8;
+  assign filter_row = filter_d8[3] ? 3'(-filter_d8) : filter_d8[2:0];
+  assign filter_tap = filter_d8[3] ? ~tap : tap;
+
   always_comb begin
-    case (d8)
-      -4'sd4:  coefficient = FD_TAPS[0][tap];
-      -4'sd3:  coefficient = FD_TAPS[1][tap];
-      -4'sd2:  coefficient = FD_TAPS[2][tap];
-      -4'sd1:  coefficient = FD_TAPS[3][tap];
-      4'sd1:   coefficient = FD_TAPS[5][tap];
-      4'sd2:   coefficient = FD_TAPS[6][tap];
-      4'sd3:   coefficient = FD_TAPS[7][tap];
-      4'sd4:   coefficient = FD_TAPS[8][tap];
-      default: coefficient = FD_TAPS[4][tap];
+    case (filter_row)
+      3'd1:    coefficient = FD_TAPS[1][filter_tap];
+      3'd2:    coefficient = FD_TAPS[2][filter_tap];
+      3'd3:    coefficient = FD_TAPS[3][filter_tap];
+      3'd4:    coefficient = FD_TAPS[4][filter_tap];
+      default: coefficient = FD_TAPS[0][filter_tap];
     endcase
   end
 
@@ -225,7 +234,7 @@
 
       // Fractional-delay taps
       PHASE_FILTER: begin
-        fb_index  = FIRST_ALIGNED + {1'b0, aligned};
+        fb_index  = (searching ? SEARCH_FIRST : FIRST_ALIGNED) + aligned;
         ref_index = tap_origin - {6'd0, step};
         fb_read   = (step == 4'd0);
         ref_read  = (step <= 4'd7);
@@ -240,6 +249,19 @@
         end
       end
 
+      // The search's feedback power reuses the envelope tag, and its product
+      // returns in PHASE_GAIN, where no envelope is pending
+      PHASE_ROUND: begin
+        if (searching && step == 4'd0) begin
+          mul_valid = 1'b1;
+          mul_tag   = TAG_ENV_FB;
+          mul_a0    = 17'(fb_hold_i);
+          mul_b0    = 17'(fb_hold_i);
+          mul_a1    = 17'(fb_hold_q);
+          mul_b1    = 17'(fb_hold_q);
+        end
+      end
+
       // Loop-gain products
       PHASE_GAIN: begin
         mul_valid = 1'b1;
@@ -281,7 +303,7 @@
 
   // Feedback envelope window, newest last
   always_ff @(posedge clk) begin
-    if (product_valid && product_tag == TAG_ENV_FB) begin
+    if (product_valid && product_tag == TAG_ENV_FB && phase == PHASE_CORRELATE) begin
       for (int entry = 0; entry < 15; entry++) begin
         window[entry] <= window[entry + 1];
       end
@@ -315,35 +337,21 @@
   end
 
   // ---------------------------------------------------------------------------
-  // Peak and fractional lag
+  // Peak and fractional search
   // ---------------------------------------------------------------------------
 
   logic [3:0]         peak;
   logic [39:0]        peak_value;
-  logic [39:0]        previous;
-  logic               above_pending;
-  logic signed [42:0] slope_den;
-  logic signed [42:0] slope_num;
-  logic [45:0]        threshold;
-  logic [2:0]         fraction_count;
-
-  logic [45:0]        num_scaled;
-  logic [2:0]         fraction_next;
-  logic signed [3:0]  d8_next;
-
-  assign num_scaled    = slope_num[42] ? {-slope_num, 3'b000} : {slope_num, 3'b000};
-  assign fraction_next = fraction_count + {2'b00, (num_scaled >= threshold)};
-
-  // den = 0 only when num = 0 too, so the sign alone gives d8 = 0 there
-  always_comb begin
-    if (slope_num[42]) begin
-      d8_next = -$signed({1'b0, fraction_next});
-    end else if (slope_num != '0) begin
-      d8_next = $signed({1'b0, fraction_next});
-    end else begin
-      d8_next = '0;
-    end
-  end
+  logic [8:0]         lag_found;
+  logic signed [3:0]  candidate_next;
+  logic signed [3:0]  best_d8;
+  logic [20:0]        best_rho;
+  logic [20:0]        rho;
+  logic               better;
+
+  assign lag_found      = {1'b0, lag_first} + {5'd0, peak};
+  assign candidate_next = candidate[3] ? -candidate : -(candidate + 4'sd1);
+  assign better         = (rho > best_rho);
 
   // ---------------------------------------------------------------------------
   // Fractional delay and loop-gain sums
@@ -386,9 +394,31 @@
   end
 
   logic [41:0] magnitude;
+  logic        first_sample;
+
+  assign first_sample = (phase == PHASE_FILTER) && (aligned == '0);
+
+  // Match normalization: P and F down to 20 bits each, X by half their
+  // shifts. An odd total takes one more shift of F, or of P if F kept its
+  // width.
+  logic scale_odd;
+  logic feedback_scaled;
+  logic power_wide;
+  logic feedback_wide;
+  logic scale_power;
+  logic scale_feedback;
+  logic scale_correlation;
+  logic scale_done;
+
+  assign power_wide        = (power[41:20] != '0);
+  assign feedback_wide     = (magnitude[41:20] != '0);
+  assign scale_power       = power_wide | (scale_odd & ~feedback_wide & ~feedback_scaled);
+  assign scale_feedback    = feedback_wide | (scale_odd & ~power_wide & feedback_scaled);
+  assign scale_correlation = (power_wide & feedback_wide) | scale_odd;
+  assign scale_done        = ~power_wide & ~feedback_wide & ~scale_odd;
 
   always_ff @(posedge clk) begin
-    if (gain_go) begin
+    if (first_sample) begin
       sum_i <= '0;
       sum_q <= '0;
       power <= '0;
@@ -396,6 +426,14 @@
       sum_i <= sum_i >>> 1;
       sum_q <= sum_q >>> 1;
       power <= power >>> 1;
+    end else if (phase == PHASE_SCALE) begin
+      if (scale_correlation) begin
+        sum_i <= sum_i >>> 1;
+        sum_q <= sum_q >>> 1;
+      end
+      if (scale_power) begin
+        power <= power >>> 1;
+      end
     end else if (product_valid) begin
       if (product_tag == TAG_XI) begin
         sum_i <= sum_i + 42'(product_sum);
@@ -445,6 +483,9 @@
   logic [15:0] quotient_next;
   logic [14:0] quotient_limited;
 
+  // The match quotient shifts into multiplier, which the divide leaves idle
+  assign rho = multiplier[20:0];
+
   assign difference       = {1'b0, partial} - {1'b0, addend};
   assign quotient_next    = {quotient, ~difference[64]};
   assign quotient_limited = quotient_next[15] ? 15'h7fff : quotient_next[14:0];
@@ -476,7 +517,7 @@
       peak           <= '0;
       peak_scan      <= '0;
       peak_value     <= '0;
-      fraction_count <= '0;
+      searching      <= 1'b0;
       lag_done       <= 1'b0;
       gain_done      <= 1'b0;
       no_signal      <= 1'b0;
@@ -497,7 +538,7 @@
           end else if (gain_go | stream_go) begin
             phase      <= PHASE_FILTER;
             aligned    <= '0;
-            tap_origin <= FIRST_ALIGNED + 10'd3 - {1'b0, lag};
+            tap_origin <= FIRST_ALIGNED + 10'd3 + {9'd0, d8[3]} - {1'b0, lag};
             streaming  <= stream_go;
           end
         end
@@ -518,63 +559,36 @@
         end
 
         PHASE_DRAIN: begin
-          peak          <= '0;
-          peak_scan     <= '0;
-          peak_value    <= '0;
-          previous      <= '0;
-          above_pending <= 1'b0;
+          peak       <= '0;
+          peak_scan  <= '0;
+          peak_value <= '0;
           if (product_valid && product_tag == (TAG_CORRELATION | 4'd7)) begin
             phase <= PHASE_PEAK;
           end
         end
 
-        // Strictly greater keeps the first lag of the largest sum. The
-        // search builds den = 2b - a - c and num = c - a around the peak as
-        // it passes, so no sum is read twice.
+        // Strictly greater keeps the first lag of the largest sum
         PHASE_PEAK: begin
           if (correlation_head > peak_value) begin
-            peak_value    <= correlation_head;
-            peak          <= peak_scan;
-            slope_den     <= {2'b00, correlation_head, 1'b0} - {3'b000, previous};
-            slope_num     <= -{3'b000, previous};
-            above_pending <= 1'b1;
-          end else if (above_pending) begin
-            slope_den     <= slope_den - {3'b000, correlation_head};
-            slope_num     <= slope_num + {3'b000, correlation_head};
-            above_pending <= 1'b0;
+            peak_value <= correlation_head;
+            peak       <= peak_scan;
           end
-          previous  <= correlation_head;
           peak_scan <= peak_scan + 4'd1;
           if (peak_scan == 4'd15) begin
-            phase <= PHASE_SLOPE;
-          end
-        end
-
-        PHASE_SLOPE: begin
-          threshold      <= 46'(slope_den);
-          fraction_count <= '0;
-          step           <= '0;
-          if (peak == 4'd0 || peak == 4'd15) begin
-            lag      <= {1'b0, lag_first} + {5'd0, peak};
-            d8       <= '0;
-            lag_done <= 1'b1;
-            phase    <= PHASE_IDLE;
-          end else begin
-            phase <= PHASE_FRACTION;
+            searching <= 1'b1;
+            streaming <= 1'b0;
+            candidate <= '0;
+            best_d8   <= '0;
+            best_rho  <= '0;
+            phase     <= PHASE_CANDIDATE;
           end
         end
 
-        // Thresholds den, 3 den, 5 den and 7 den
-        PHASE_FRACTION: begin
-          fraction_count <= fraction_next;
-          threshold      <= threshold + 46'({slope_den, 1'b0});
-          step           <= step + 4'd1;
-          if (step == 4'd3) begin
-            lag      <= {1'b0, lag_first} + {5'd0, peak};
-            d8       <= d8_next;
-            lag_done <= 1'b1;
-            phase    <= PHASE_IDLE;
-          end
+        // Candidates 0, -1, 1, -2, 2, -3, 3, -4, 4
+        PHASE_CANDIDATE: begin
+          aligned    <= '0;
+          tap_origin <= SEARCH_FIRST + 10'd3 + {9'd0, candidate[3]} - {1'b0, lag_found};
+          phase      <= PHASE_FILTER;
         end
 
         // Steps: 0 to 7 read taps, 1 to 8 multiply them
@@ -588,7 +602,9 @@
         end
 
         PHASE_ROUND: begin
+          step <= 4'd1;
           if (product_valid && product_tag == TAG_FD_LAST) begin
+            step  <= '0;
             phase <= streaming ? PHASE_HANDOFF : PHASE_GAIN;
           end
         end
@@ -597,10 +613,10 @@
           step <= step + 4'd1;
           if (step == 4'd2) begin
             step <= '0;
-            if (aligned == LAST_ALIGNED) begin
+            if (aligned == (searching ? SEARCH_LAST : LAST_ALIGNED)) begin
               phase <= PHASE_POWER;
             end else begin
-              aligned    <= aligned + 9'd1;
+              aligned    <= aligned + 10'd1;
               tap_origin <= tap_origin + 10'd1;
               phase      <= PHASE_FILTER;
             end
@@ -610,7 +626,7 @@
         // The next filter pass waits until the LMS has issued its products
         PHASE_HANDOFF: begin
           if (sample_ready) begin
-            aligned    <= aligned + 9'd1;
+            aligned    <= aligned + 10'd1;
             tap_origin <= tap_origin + 10'd1;
             phase      <= (aligned == LAST_ALIGNED) ? PHASE_IDLE : PHASE_RESUME;
           end
@@ -624,7 +640,7 @@
 
         PHASE_POWER: begin
           if (product_valid && product_tag == TAG_POWER) begin
-            phase <= PHASE_MAGNITUDE;
+            phase <= searching ? PHASE_SCALE : PHASE_MAGNITUDE;
           end
         end
 
@@ -638,6 +654,12 @@
           end
         end
 
+        PHASE_SCALE: begin
+          if (scale_done) begin
+            phase <= PHASE_SQUARE_I;
+          end
+        end
+
         PHASE_SQUARE_I: begin
           if (bit_count == '0) begin
             phase <= PHASE_SQUARE_Q;
@@ -651,7 +673,9 @@
         end
 
         PHASE_DENOMINATOR: begin
-          if (partial == '0) begin
+          if (searching) begin
+            phase <= PHASE_PRODUCT;
+          end else if (partial == '0) begin
             ginv_i    <= 16'sd16384;
             ginv_q    <= '0;
             no_signal <= 1'b1;
@@ -668,18 +692,46 @@
           end
         end
 
+        PHASE_PRODUCT: begin
+          if (bit_count == '0) begin
+            phase <= PHASE_MATCH;
+          end
+        end
+
+        // M = 0 gives rho = 0, which the datapath has already loaded
+        PHASE_MATCH: begin
+          phase <= (partial == '0) ? PHASE_RESULT : PHASE_DIVIDE;
+        end
+
         PHASE_DIVIDE: begin
           if (bit_count == '0) begin
             phase <= second ? PHASE_RESULT : PHASE_NUMERATOR;
           end
         end
 
+        // Lag and fraction change together, at the end of the search
         PHASE_RESULT: begin
-          ginv_i    <= signed_gain(quotient_i, scaled_i[23], scaled_i == '0);
-          ginv_q    <= signed_gain(quotient, ~scaled_q[23], scaled_q == '0);
-          no_signal <= 1'b0;
-          gain_done <= 1'b1;
-          phase     <= PHASE_IDLE;
+          if (searching) begin
+            if (better) begin
+              best_rho <= rho;
+              best_d8  <= candidate;
+            end
+            candidate <= candidate_next;
+            phase     <= PHASE_CANDIDATE;
+            if (candidate == LAST_CANDIDATE) begin
+              lag       <= lag_found;
+              d8        <= better ? candidate : best_d8;
+              lag_done  <= 1'b1;
+              searching <= 1'b0;
+              phase     <= PHASE_IDLE;
+            end
+          end else begin
+            ginv_i    <= signed_gain(quotient_i, scaled_i[23], scaled_i == '0);
+            ginv_q    <= signed_gain(quotient, ~scaled_q[23], scaled_q == '0);
+            no_signal <= 1'b0;
+            gain_done <= 1'b1;
+            phase     <= PHASE_IDLE;
+          end
         end
 
         default: begin
@@ -695,6 +747,25 @@
 
   always_ff @(posedge clk) begin
     case (phase)
+      // The search's feedback power F accumulates in magnitude, which the
+      // loop gain loads only after the search has ended
+      PHASE_FILTER: begin
+        if (aligned == '0) begin
+          magnitude <= '0;
+        end
+      end
+
+      PHASE_GAIN: begin
+        if (product_valid && product_tag == TAG_ENV_FB) begin
+          magnitude <= magnitude + 42'(product_sum);
+        end
+      end
+
+      PHASE_POWER: begin
+        scale_odd       <= 1'b0;
+        feedback_scaled <= 1'b0;
+      end
+
       PHASE_MAGNITUDE: begin
         magnitude <= (sum_i[41] ? -sum_i : sum_i) | (sum_q[41] ? -sum_q : sum_q) | power;
       end
@@ -707,9 +778,22 @@
         bit_count  <= 5'd23;
       end
 
+      PHASE_SCALE: begin
+        if (scale_feedback) begin
+          magnitude <= magnitude >> 1;
+        end
+        scale_odd       <= (power_wide | feedback_wide) & (scale_odd ^ power_wide ^ feedback_wide);
+        feedback_scaled <= feedback_scaled | feedback_wide;
+        partial         <= '0;
+        addend          <= {40'd0, size_i};
+        multiplier      <= size_i;
+        bit_count       <= 5'd23;
+      end
+
       PHASE_SQUARE_I,
       PHASE_SQUARE_Q,
-      PHASE_NUMERATOR: begin
+      PHASE_NUMERATOR,
+      PHASE_PRODUCT: begin
         if (multiplier[0]) begin
           partial <= partial + addend;
         end
@@ -728,12 +812,28 @@
         end
       end
 
+      // The search divides once, so it starts on the second division
       PHASE_DENOMINATOR: begin
         denominator <= partial[47:0];
         addend      <= power_term;
         multiplier  <= size_i;
         bit_count   <= 5'd23;
         second      <= 1'b0;
+        if (searching) begin
+          partial    <= '0;
+          addend     <= {44'd0, power[19:0]};
+          multiplier <= {4'd0, magnitude[19:0]};
+          bit_count  <= 5'd19;
+          second     <= 1'b1;
+        end
+      end
+
+      // Dividend N * 2^20 and divisor M * 2^20 give rho in 21 steps
+      PHASE_MATCH: begin
+        partial    <= {denominator[43:0], 20'd0};
+        addend     <= {partial[43:0], 20'd0};
+        multiplier <= '0;
+        bit_count  <= 5'd20;
       end
 
       // Quotient bit 15 set means at least 32768, which is limited to 32767
@@ -741,9 +841,10 @@
         if (!difference[64]) begin
           partial <= difference[63:0];
         end
-        quotient  <= quotient_next[14:0];
-        addend    <= addend >> 1;
-        bit_count <= bit_count - 5'd1;
+        quotient   <= quotient_next[14:0];
+        multiplier <= {multiplier[22:0], ~difference[64]};
+        addend     <= addend >> 1;
+        bit_count  <= bit_count - 5'd1;
 
         if (bit_count == '0) begin
           quotient <= quotient_limited;
