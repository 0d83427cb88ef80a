// =============================================================================
//  dtx_top_activity.sv    Top activity dump over a window of the bench
// =============================================================================

module dtx_top_activity;

  timeunit 1ns;
  timeprecision 1ps;

  // lclk period over the window, which the script holds to the one it asked for
  bit      in_window  = 1'b0;
  int      lclk_edges = 0;
  realtime lclk_first_ns;
  realtime lclk_last_ns;

  always @(posedge dtx_top_tb.lclk[0]) begin
    if (in_window) begin
      if (lclk_edges == 0) lclk_first_ns = $realtime;
      lclk_last_ns = $realtime;
      lclk_edges++;
    end
  end

  // The run stops at the end of the window, since only the dump is wanted.
  // A netlist is dumped one level deep, without the cells' insides.
  initial begin
    real from_ns;
    real to_ns;
    string file;
    int depth;
    if ($value$plusargs("activity_file=%s", file) && $value$plusargs("activity_from_ns=%f", from_ns)
        && $value$plusargs("activity_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("activity_depth=%d", depth)) depth = 0;
      #(from_ns);
      in_window = 1'b1;
      $dumpfile(file);
      $dumpvars(depth, dtx_top_tb.dut);
      if (depth > 0) begin
        $dumpvars(depth, dtx_top_tb.dut.u_lane0);
        $dumpvars(depth, dtx_top_tb.dut.u_lane1);
        $dumpvars(depth, dtx_top_tb.dut.u_lane2);
        $dumpvars(depth, dtx_top_tb.dut.u_lane3);
      end
      #(to_ns - from_ns);
      $dumpflush;
      if (lclk_edges > 1)
        $display("activity: lclk period %0.6f ns", (lclk_last_ns - lclk_first_ns) / (lclk_edges - 1));
      $finish;
    end
  end

endmodule
