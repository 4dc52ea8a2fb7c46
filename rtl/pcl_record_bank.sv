// =============================================================================
// pcl_record_bank.sv
// Wrapper of one 64x64 record bank macro and the gates of its two clocks
// =============================================================================

module pcl_record_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data
);

  // Each clock pin runs only on edges that use its port. Both enables are
  // formed from registers of the record unit one stage earlier. The Liberty
  // charges 1.345 pJ on every edge of each clock pin whatever the enables do.
  // rdata_out changes only on a rising edge of rclk (the Liberty's only arc
  // to it), so it holds the last read while the read clock is stopped.
  logic read_clk;
  logic write_clk;

  pcl_clock_gate u_cg_read (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  pcl_clock_gate u_cg_write (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_regfile (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
