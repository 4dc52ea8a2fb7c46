// =============================================================================
// hold_limits.v
// Hold buffers into both SRAM kinds and a register
// =============================================================================

module hold_limits (clk, d, q);
  input clk;
  input d;
  output q;
  wire launched;
  wire to_grid;
  wire to_read;
  wire to_write_addr;
  wire to_write_data;
  wire to_both;
  wire to_capture;

  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(d), .QN(launched));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(to_capture), .QN(q));

  BUFx2_ASAP7_75t_R hold1 (.A(launched), .Y(to_grid));
  BUFx2_ASAP7_75t_R hold2 (.A(launched), .Y(to_read));
  BUFx2_ASAP7_75t_R hold3 (.A(launched), .Y(to_write_addr));
  BUFx4_ASAP7_75t_R hold4 (.A(launched), .Y(to_write_data));
  BUFx2_ASAP7_75t_R hold5 (.A(launched), .Y(to_both));
  BUFx2_ASAP7_75t_R hold6 (.A(launched), .Y(to_capture));

  fakeram_256x128 u_grid (.clk(clk), .ce_in(1'b1), .we_in(1'b1), .addr_in({7'b0000000, to_grid}),
    .wd_in({127'b0, to_both}), .rd_out());
  fakeregfile_64x64 u_record (.rclk(clk), .ren_in(1'b1), .raddr_in({5'b00000, to_read}), .rdata_out(),
    .wclk(clk), .wen_in(1'b1), .waddr_in({5'b00000, to_write_addr}), .wdata_in({62'b0, to_both, to_write_data}),
    .wmask_in({64{1'b1}}));
endmodule
