// =============================================================================
//  latency_tb.sv    Impulse latency from HB2 output to RF-DAC pins
// =============================================================================

module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real LCLK_NS  = 0.678168;
  localparam real BBCLK_NS = 2.034505;

  logic lclk  = 1'b0;
  logic bbclk = 1'b0;

  initial forever #(LCLK_NS / 2.0) lclk = ~lclk;
  initial begin
    #0.287;
    forever #(BBCLK_NS / 2.0) bbclk = ~bbclk;
  end

  // One lane for each legal number of sample paths
  logic [1:0] done;

  latency_probe #(.NUM_PATHS(2)) u_two (.lclk(lclk), .bbclk(bbclk), .done(done[1]));
  latency_probe #(.NUM_PATHS(1)) u_one (.lclk(lclk), .bbclk(bbclk), .done(done[0]));

  initial begin
    wait (&done);
    $finish;
  end

  initial begin
    #200000.0;
    $fatal(1, "latency: watchdog, the run did not finish");
  end

endmodule
