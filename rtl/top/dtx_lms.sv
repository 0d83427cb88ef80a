// -----------------------------------------------------------------------------
// dtx_lms.sv    Per-bin LMS update of one accumulator
// -----------------------------------------------------------------------------

module dtx_lms (
  input  logic               clk,
  input  logic               rst,
  input  logic               go,
  input  logic [3:0]         mu_shift,
  input  logic signed [15:0] ginv_i,
  input  logic signed [15:0] ginv_q,
  input  logic               sample_valid,
  output logic               sample_ready,
  input  logic signed [15:0] sample_r_i,
  input  logic signed [15:0] sample_r_q,
  input  logic [31:0]        sample_fb,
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
  output logic               acc_read,
  output logic               acc_write,
  output logic [6:0]         acc_addr,
  output logic [63:0]        acc_wdata,
  input  logic [63:0]        acc_rdata,
  output logic               done
);

  localparam logic [8:0] LAST_SAMPLE = 9'd507;

  localparam logic [3:0] TAG_NORM_I   = 4'd0;
  localparam logic [3:0] TAG_NORM_Q   = 4'd1;
  localparam logic [3:0] TAG_ENVELOPE = 4'd2;
  localparam logic [3:0] TAG_DELTA_I  = 4'd3;
  localparam logic [3:0] TAG_DELTA_Q  = 4'd4;

  // ---------------------------------------------------------------------------
  // Arithmetic helpers
  // ---------------------------------------------------------------------------

  function automatic logic signed [15:0] round_sample(input logic signed [33:0] total);
    logic signed [19:0] shifted;
    logic signed [15:0] result;
    shifted = 20'((total + 34'sd8192) >>> 14);
    if (shifted > 20'sd32767) begin
      result = 16'sd32767;
    end else if (shifted < -20'sd32768) begin
      result = -16'sd32768;
    end else begin
      result = shifted[15:0];
    end
    return result;
  endfunction

  function automatic logic [2:0] octant(input logic signed [15:0] x, input logic signed [15:0] y);
    logic signed [16:0] u;
    logic signed [16:0] v;
    logic [1:0]         quadrant;
    if (y >= 0 && x > 0) begin
      quadrant = 2'd0;
      u        = 17'(x);
      v        = 17'(y);
    end else if (y > 0 && x <= 0) begin
      quadrant = 2'd1;
      u        = 17'(y);
      v        = -17'(x);
    end else if (y <= 0 && x < 0) begin
      quadrant = 2'd2;
      u        = -17'(x);
      v        = -17'(y);
    end else begin
      quadrant = 2'd3;
      u        = -17'(y);
      v        = 17'(x);
    end

    // The origin falls in the last branch above, yet belongs to octant 0
    if (x == 0 && y == 0) begin
      quadrant = 2'd0;
      v        = u;
    end
    return {quadrant, v > u};
  endfunction

  function automatic logic signed [31:0] clamp32(input logic signed [34:0] value);
    logic signed [31:0] result;
    if (value > 35'sh07fffffff) begin
      result = 32'sh7fffffff;
    end else if (value < -35'sh080000000) begin
      result = -32'sh80000000;
    end else begin
      result = value[31:0];
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Sample intake and product issue
  // ---------------------------------------------------------------------------

  logic               running;
  logic [2:0]         issue_step;
  logic signed [15:0] r_i;
  logic signed [15:0] r_q;
  logic signed [15:0] fb_i;
  logic signed [15:0] fb_q;
  logic signed [16:0] error_i;
  logic signed [16:0] error_q;
  logic               error_valid;
  logic [8:0]         written;

  logic accept;

  assign sample_ready = running & (issue_step == 3'd0);
  assign accept       = sample_valid & sample_ready;

  // Steps: 1 and 2 normalized feedback, 3 envelope, 4 and 5 the update
  always_comb begin
    mul_valid = 1'b0;
    mul_tag   = TAG_NORM_I;
    mul_a0    = 17'(fb_i);
    mul_b0    = 17'(ginv_i);
    mul_a1    = 17'(fb_q);
    mul_b1    = 17'(ginv_q);

    case (issue_step)
      3'd1: begin
        mul_valid = 1'b1;
      end

      3'd2: begin
        mul_valid = 1'b1;
        mul_tag   = TAG_NORM_Q;
        mul_b0    = 17'(ginv_q);
        mul_b1    = 17'(ginv_i);
      end

      3'd3: begin
        mul_valid = 1'b1;
        mul_tag   = TAG_ENVELOPE;
        mul_a0    = 17'(r_i);
        mul_b0    = 17'(r_i);
        mul_a1    = 17'(r_q);
        mul_b1    = 17'(r_q);
      end

      3'd4: begin
        mul_valid = error_valid;
        mul_tag   = TAG_DELTA_I;
        mul_a0    = error_i;
        mul_b0    = 17'(r_i);
        mul_a1    = error_q;
        mul_b1    = 17'(r_q);
      end

      3'd5: begin
        mul_valid = 1'b1;
        mul_tag   = TAG_DELTA_Q;
        mul_a0    = error_q;
        mul_b0    = 17'(r_i);
        mul_a1    = error_i;
        mul_b1    = 17'(r_q);
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running    <= 1'b0;
      issue_step <= '0;
    end else begin
      if (go) begin
        running <= 1'b1;
      end
      if (done) begin
        running <= 1'b0;
      end

      if (accept) begin
        issue_step <= 3'd1;
      end else if (issue_step == 3'd5) begin
        issue_step <= '0;
      end else if (issue_step == 3'd4) begin
        if (error_valid) begin
          issue_step <= 3'd5;
        end
      end else if (issue_step != 3'd0) begin
        issue_step <= issue_step + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      r_i  <= sample_r_i;
      r_q  <= sample_r_q;
      fb_i <= sample_fb[15:0];
      fb_q <= sample_fb[31:16];
    end
  end

  // ---------------------------------------------------------------------------
  // Error and address
  // ---------------------------------------------------------------------------

  logic signed [33:0] product_sum;
  logic signed [33:0] product_difference;
  logic [4:0]         level;

  assign product_sum        = product0 + product1;
  assign product_difference = product0 - product1;
  assign level              = product_sum[31:27];

  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid <= 1'b0;
    end else if (accept) begin
      error_valid <= 1'b0;
    end else if (product_valid && product_tag == TAG_NORM_Q) begin
      error_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_tag == TAG_NORM_I) begin
      error_i <= 17'(r_i) - 17'(round_sample(product_difference));
    end
    if (product_valid && product_tag == TAG_NORM_Q) begin
      error_q <= 17'(r_q) - 17'(round_sample(product_sum));
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulator read-modify-write
  // ---------------------------------------------------------------------------

  // The word is read once the bin is known and written after the second
  // delta, two steps that the next sample cannot reach before the write.
  logic signed [31:0] old_i;
  logic signed [31:0] old_q;
  logic signed [33:0] delta_i;
  logic signed [33:0] delta_q;
  logic               read_returning;
  logic               update_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_read       <= 1'b0;
      acc_write      <= 1'b0;
      acc_addr       <= '0;
      read_returning <= 1'b0;
      update_ready   <= 1'b0;
      written        <= '0;
      done           <= 1'b0;
    end else begin
      acc_read       <= 1'b0;
      acc_write      <= 1'b0;
      done           <= 1'b0;
      read_returning <= acc_read;
      update_ready   <= product_valid && product_tag == TAG_DELTA_Q;

      if (product_valid && product_tag == TAG_ENVELOPE) begin
        acc_addr <= {octant(r_i, r_q), (level[4] ? 4'd15 : level[3:0])};
        acc_read <= 1'b1;
      end

      if (update_ready) begin
        acc_write <= 1'b1;
      end

      if (go) begin
        written <= '0;
      end else if (acc_write) begin
        written <= written + 9'd1;
        done    <= (written == LAST_SAMPLE);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_returning) begin
      old_i <= acc_rdata[63:32];
      old_q <= acc_rdata[31:0];
    end
    if (product_valid && product_tag == TAG_DELTA_I) begin
      delta_i <= product_sum >>> mu_shift;
    end
    if (product_valid && product_tag == TAG_DELTA_Q) begin
      delta_q <= product_difference >>> mu_shift;
    end
    if (update_ready) begin
      acc_wdata <= {clamp32(35'(old_i) + 35'(delta_i)), clamp32(35'(old_q) + 35'(delta_q))};
    end
  end

endmodule
