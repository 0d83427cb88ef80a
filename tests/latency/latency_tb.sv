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

  // +lclk_ns=P runs lclk at P ns. Its edges are then placed from their ideal
  // times, because the simulator rounds every delay to 1 ps and a half period
  // of 0.3125 ns would otherwise give 0.626 ns.
  initial begin : lclk_wave
    real lclk_ns;
    real edge_ns;
    if ($value$plusargs("lclk_ns=%f", lclk_ns)) begin
      if (!(lclk_ns > 0.0)) $fatal(1, "latency: lclk_ns must be a positive period");
      edge_ns = 0.0;
      forever begin
        edge_ns += lclk_ns / 2.0;
        #(edge_ns - $realtime);
        lclk = ~lclk;
      end
    end
    forever #(LCLK_NS / 2.0) lclk = ~lclk;
  end
  initial begin
    #0.287;
    forever #(BBCLK_NS / 2.0) bbclk = ~bbclk;
  end

  // Period as simulated, which the script holds to the one it asked for
  initial begin : lclk_measure
    realtime first_ns;
    repeat (100) @(posedge lclk);
    first_ns = $realtime;
    repeat (1000) @(posedge lclk);
    $display("latency: lclk period %0.6f ns", ($realtime - first_ns) / 1000.0);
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
