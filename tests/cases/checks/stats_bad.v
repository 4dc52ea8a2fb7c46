// =============================================================================
// stats_bad.v
// Netlist with too few gated flops and too much SLVT
// =============================================================================

module stats_bad (clk, enable, d, q);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire gated;
  wire gated_buffered;
  wire clk_inverted;
  wire clk_restored;
  wire [3:0] qn;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated));
  BUFx2_ASAP7_75t_SL u_gate_buffer (.A(gated), .Y(gated_buffered));
  INVx1_ASAP7_75t_SL u_clock_inverter (.A(clk), .Y(clk_inverted));
  INVx1_ASAP7_75t_SL u_clock_restorer (.A(clk_inverted), .Y(clk_restored));

  DFFHQNx1_ASAP7_75t_SL \q_reg[0] (.CLK(gated_buffered), .D(d[0]), .QN(qn[0]));
  DFFHQNx1_ASAP7_75t_SL \q_reg[1] (.CLK(clk_restored), .D(d[1]), .QN(qn[1]));
  DFFHQNx1_ASAP7_75t_R \q_reg[2] (.CLK(clk), .D(d[2]), .QN(qn[2]));
  DFFHQNx1_ASAP7_75t_R \q_reg[3] (.CLK(clk), .D(d[3]), .QN(qn[3]));

  INVx1_ASAP7_75t_SL u_out0 (.A(qn[0]), .Y(q[0]));
  INVx1_ASAP7_75t_SL u_out1 (.A(qn[1]), .Y(q[1]));
  INVx1_ASAP7_75t_SL u_out2 (.A(qn[2]), .Y(q[2]));
  INVx1_ASAP7_75t_L u_out3 (.A(qn[3]), .Y(q[3]));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
