// =============================================================================
//  scan_flush_tb.sv    Flush of a random pattern through every chain
// =============================================================================

module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scan_flush_setup::*;

  localparam real PERIOD_NS = 10.0;
  localparam int  CYCLES    = LONGEST + 64;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in     = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_flush_dut u_dut (
    .shift_clock (shift_clock),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  //  Pattern
  // ===========================================================================

  // The chains take turns at the bits of one maximal-length sequence, so that
  // a chain swapped with another or shifted by a flop shows as a mismatch
  logic [CHAINS-1:0] sent [CYCLES];

  initial begin
    logic [30:0] state;
    state = 31'h2545_F491;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = {state[29:0], state[30] ^ state[27]};
        sent[cycle][chain] = state[0];
      end
    end
  end

  // ===========================================================================
  //  Shift
  // ===========================================================================

  // Bit t is driven before rising edge t, and the chain end shows it after
  // edge t + LENGTH - 1, read just before the following edge. A chain that
  // could not be traced has length 0 and is not read.
  int mismatches [CHAINS];
  int first_bad  [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = sent[cycle];
      #(PERIOD_NS / 2.0);
      shift_clock = 1'b1;
      #(PERIOD_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int from;
        from = cycle - LENGTH[chain] + 1;
        if (LENGTH[chain] > 0 && from >= 0 && scan_out[chain] !== (sent[from][chain] ^ INVERT[chain])) begin
          mismatches[chain]++;
          if (first_bad[chain] < 0) first_bad[chain] = cycle;
        end
      end
      shift_clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_flush: chain %0d length %0d inverting %0d mismatches %0d of %0d first at cycle %0d",
               chain, LENGTH[chain], INVERT[chain], mismatches[chain], CYCLES - LENGTH[chain] + 1,
               first_bad[chain]);
    end
    $display("scan_flush: done");
    $finish;
  end

endmodule
