// -----------------------------------------------------------------------------
// dtx_sync2_model.sv    Two-flop synchronizer with random resolution delay
// -----------------------------------------------------------------------------

// Compiled in place of rtl/common/dtx_sync2.sv for the crossing check only.
// A bit whose input differs from its value at the previous edge may resolve
// one edge late, as a metastable first stage would. The choice is drawn for
// each bit at each such edge from +cdc_seed and the instance path, so a run
// repeats exactly for the same seed.

module dtx_sync2 #(
  parameter int          WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] previous;
  longint unsigned  random_state;

  // ---------------------------------------------------------------------------
  // Random source
  // ---------------------------------------------------------------------------

  // FNV-1a of the instance path, mixed with the seed
  initial begin
    string       scope;
    int unsigned seed;
    seed  = 1;
    scope = $sformatf("%m");
    void'($value$plusargs("cdc_seed=%d", seed));
    random_state = 64'hCBF2_9CE4_8422_2325;
    for (int i = 0; i < scope.len(); i++) begin
      random_state = (random_state ^ longint'(scope[i])) * 64'h0000_0100_0000_01B3;
    end
    random_state = random_state ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
  end

  // splitmix64, one draw per changed bit
  function automatic bit draw_late(ref longint unsigned state);
    longint unsigned mixed;
    state = state + 64'h9E37_79B9_7F4A_7C15;
    mixed = state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    mixed = mixed ^ (mixed >> 31);
    return mixed[63];
  endfunction

  // ---------------------------------------------------------------------------
  // Stages
  // ---------------------------------------------------------------------------

  // previous runs through reset, so the first edge after a release takes a
  // steady input at once, as the real flop does.
  always @(posedge clk) begin
    previous <= d;
    if (rst) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] != previous[i] && draw_late(random_state)) begin
          stage1[i] <= previous[i];
        end else begin
          stage1[i] <= d[i];
        end
      end
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
