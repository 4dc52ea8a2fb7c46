// =============================================================================
// vt_bad.v
// SLVT hold buffer and clock buffer below the share limit
// =============================================================================

module vt_bad (clk, enable, d, q);
  input clk;
  input enable;
  input d;
  output q;
  wire clknet_0_clk;
  wire gated_clk;
  wire launched;
  wire held;
  wire inverted;
  wire joined;
  wire spare_y;

  BUFx4f_ASAP7_75t_SL clkbuf_0_clk (.A(clk), .Y(clknet_0_clk));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clknet_0_clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(gated_clk), .D(d), .QN(launched));
  DFFHQNx1_ASAP7_75t_L u_capture (.CLK(gated_clk), .D(joined), .QN(q));
  BUFx2_ASAP7_75t_SL hold1 (.A(launched), .Y(held));
  INVx1_ASAP7_75t_R u_invert (.A(held), .Y(inverted));
  NAND2x1_ASAP7_75t_L u_join (.A(inverted), .B(enable), .Y(joined));
  INVx1_ASAP7_75t_R spare_c00_inv_1 (.A(1'b0), .Y(spare_y));
endmodule
