// =============================================================================
//  dtx_lane_activity.sv    Lane activity dump over a window of the bench
// =============================================================================

module dtx_lane_activity;

  timeunit 1ns;
  timeprecision 1ps;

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
      $dumpfile(file);
      $dumpvars(depth, dtx_lane_tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $finish;
    end
  end

endmodule
