// =============================================================================
// stats_spares.v
// Netlist with one idle and one clocked spare flop
// =============================================================================

module stats_spares (clk, enable, d, q);
  input clk;
  input enable;
  input [1:0] d;
  output [1:0] q;
  wire gated;
  wire spare_low;
  wire [1:0] qn;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_R \q_reg[0] (.CLK(gated), .D(d[0]), .QN(qn[0]));
  DFFHQNx1_ASAP7_75t_R \q_reg[1] (.CLK(gated), .D(d[1]), .QN(qn[1]));
  INVx1_ASAP7_75t_R u_out0 (.A(qn[0]), .Y(q[0]));
  INVx1_ASAP7_75t_R u_out1 (.A(qn[1]), .Y(q[1]));

  TIELOx1_ASAP7_75t_R spare_c00_tie (.L(spare_low));
  DFFHQNx1_ASAP7_75t_R spare_c00_dff_1 (.CLK(spare_low), .D(spare_low), .QN());
  DFFHQNx1_ASAP7_75t_R spare_c00_dff_2 (.CLK(clk), .D(spare_low), .QN());
endmodule
