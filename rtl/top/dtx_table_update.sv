// -----------------------------------------------------------------------------
// dtx_table_update.sv    Gain and slope words to the lane tables
// -----------------------------------------------------------------------------

module dtx_table_update (
  input  logic        clk,
  input  logic        rst,
  input  logic        go,
  input  logic [1:0]  chain,
  output logic        acc_read,
  output logic [6:0]  acc_addr,
  input  logic [31:0] acc_gains,
  output logic [3:0]  tw_valid,
  output logic [6:0]  tw_addr,
  output logic [63:0] tw_data,
  input  logic [3:0]  tw_ready,
  output logic        done
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_FETCH_FIRST,
    PHASE_LOAD_FIRST,
    PHASE_FETCH,
    PHASE_LOAD,
    PHASE_SEND
  } phase_t;

  phase_t     phase;
  logic [6:0] address;

  logic signed [15:0] gain_i;
  logic signed [15:0] gain_q;
  logic signed [15:0] next_i;
  logic signed [15:0] next_q;
  logic signed [15:0] slope_i;
  logic signed [15:0] slope_q;

  function automatic logic signed [15:0] slope(input logic signed [15:0] upper, input logic signed [15:0] lower);
    logic signed [16:0] change;
    logic signed [15:0] result;
    change = 17'(upper) - 17'(lower);
    if (change > 17'sd32767) begin
      result = 16'sd32767;
    end else if (change < -17'sd32768) begin
      result = -16'sd32768;
    end else begin
      result = change[15:0];
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Accumulator reads
  // ---------------------------------------------------------------------------

  // Each word needs the gain of the next bin, so address a + 1 is read
  // before word a is sent. Bin 15 takes slope 0.
  assign acc_read = (phase == PHASE_FETCH_FIRST) | ((phase == PHASE_FETCH) & (address != 7'd127));
  assign acc_addr = (phase == PHASE_FETCH_FIRST) ? 7'd0 : address + 7'd1;

  assign next_i  = acc_gains[31:16];
  assign next_q  = acc_gains[15:0];
  assign slope_i = (address[3:0] == 4'd15) ? 16'sd0 : slope(next_i, gain_i);
  assign slope_q = (address[3:0] == 4'd15) ? 16'sd0 : slope(next_q, gain_q);

  // ---------------------------------------------------------------------------
  // Word sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      phase    <= PHASE_IDLE;
      address  <= '0;
      tw_valid <= '0;
      tw_addr  <= '0;
      done     <= 1'b0;
    end else begin
      done <= 1'b0;

      case (phase)
        PHASE_IDLE: begin
          address <= '0;
          if (go) begin
            phase <= PHASE_FETCH_FIRST;
          end
        end

        PHASE_FETCH_FIRST: begin
          phase <= PHASE_LOAD_FIRST;
        end

        PHASE_LOAD_FIRST: begin
          phase <= PHASE_FETCH;
        end

        PHASE_FETCH: begin
          phase <= PHASE_LOAD;
        end

        PHASE_LOAD: begin
          tw_valid        <= '0;
          tw_valid[chain] <= 1'b1;
          tw_addr         <= address;
          phase           <= PHASE_SEND;
        end

        PHASE_SEND: begin
          if (tw_ready[chain]) begin
            tw_valid <= '0;
            address  <= address + 7'd1;
            if (address == 7'd127) begin
              done  <= 1'b1;
              phase <= PHASE_IDLE;
            end else begin
              phase <= PHASE_FETCH;
            end
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Gains
  // ---------------------------------------------------------------------------

  logic signed [15:0] following_i;
  logic signed [15:0] following_q;

  always_ff @(posedge clk) begin
    if (phase == PHASE_LOAD_FIRST) begin
      gain_i <= next_i;
      gain_q <= next_q;
    end
    if (phase == PHASE_LOAD) begin
      following_i <= next_i;
      following_q <= next_q;
      tw_data     <= {gain_i, gain_q, slope_i, slope_q};
    end
    if (phase == PHASE_SEND && tw_ready[chain]) begin
      gain_i <= following_i;
      gain_q <= following_q;
    end
  end

endmodule
