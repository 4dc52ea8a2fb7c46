// =============================================================================
// macro_clock_lost_tb.sv
// Macro clock checks around a record write gate held shut
// =============================================================================

`timescale 1ns/1ps

module macro_clock_lost_tb;

  pcl_macro_clock_tb checks ();

  // Bad case: record bank 2's write clock misses the first four writes.
  int writes = 0;

  initial force checks.bench.dut.g_record[2].u_record_bank.u_cg_write.enable = 1'b0;

  always @(posedge checks.bench.clk_core) begin
    if (checks.core_running && checks.bench.dut.u_record.rb_write_enable === 1'b1) begin
      writes++;
      if (writes == 4)
        release checks.bench.dut.g_record[2].u_record_bank.u_cg_write.enable;
    end
  end

endmodule
