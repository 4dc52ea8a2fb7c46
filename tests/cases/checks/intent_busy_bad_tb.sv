// =============================================================================
// intent_busy_bad_tb.sv
// Intent checks around a lane that reports busy
// =============================================================================

`timescale 1ns/1ps

module intent_busy_bad_tb;

  pcl_intent_tb checks ();

  // Bad case: lane 0's busy flag stays high, which holds its unit clock on.
  initial force checks.bench.dut.g_lane[0].u_reproject.busy = 1'b1;

endmodule
