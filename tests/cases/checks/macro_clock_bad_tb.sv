// =============================================================================
// macro_clock_bad_tb.sv
// Macro clock checks around a grid bank gate held open
// =============================================================================

`timescale 1ns/1ps

module macro_clock_bad_tb;

  pcl_macro_clock_tb checks ();

  // Bad case: grid bank 1's macro clock runs on every edge.
  initial force checks.bench.dut.g_grid[1].u_grid_bank.u_cg_clock.enable = 1'b1;

endmodule
