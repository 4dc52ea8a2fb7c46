// =============================================================================
// layout_bad.v
// Netlist of the sparse layout
// =============================================================================

module layout_bad (clk, d, q);
  input clk;
  input d;
  output q;
  wire first_qn;
  wire second_qn;
  wire third_qn;

  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(d), .QN(first_qn));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(first_qn), .QN(second_qn));
  DFFHQNx1_ASAP7_75t_R third (.CLK(clk), .D(second_qn), .QN(third_qn));
  INVx1_ASAP7_75t_R output_inverter (.A(third_qn), .Y(q));

endmodule
