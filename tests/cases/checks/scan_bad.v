// =============================================================================
// scan_bad.v
// Scan chains with one falling-edge flop
// =============================================================================

module pcl (clk_core, clk_cfg, rst_core_n, rst_cfg_n, s_axis_tdata, s_axis_tvalid, s_axis_tready,
  s_axis_tuser, s_axis_tlast, s_axis_tid, m_axis_tdata, m_axis_tvalid, m_axis_tready, m_axis_tuser,
  m_axis_tlast, cfg_req, cfg_we, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata, scan_en, scan_in, scan_out);
  input clk_core;
  input clk_cfg;
  input rst_core_n;
  input rst_cfg_n;
  input [63:0] s_axis_tdata;
  input s_axis_tvalid;
  output s_axis_tready;
  input s_axis_tuser;
  input s_axis_tlast;
  input [1:0] s_axis_tid;
  output [63:0] m_axis_tdata;
  output m_axis_tvalid;
  input m_axis_tready;
  output m_axis_tuser;
  output m_axis_tlast;
  input cfg_req;
  input cfg_we;
  input [11:0] cfg_addr;
  input [31:0] cfg_wdata;
  output cfg_ack;
  output [31:0] cfg_rdata;
  input scan_en;
  input [8:0] scan_in;
  output [8:0] scan_out;
  wire gated;
  wire gated_buffered;
  wire scan_en_buffered;
  wire [8:0] first;
  wire [8:0] second;
  wire [8:0] third;
  wire hop_inverted;
  wire in_buffered;

  // clock gate, enable low, so only the test enable opens it
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_core), .ENA(1'b0), .SE(scan_en), .GCLK(gated));
  BUFx2_ASAP7_75t_R u_gated_buffer (.A(gated), .Y(gated_buffered));
  BUFx4_ASAP7_75t_R u_scan_en_buffer (.A(scan_en), .Y(scan_en_buffered));

  // chain 0, one flop behind the gate
  SDFHx1_ASAP7_75t_R c0_0 (.CLK(gated_buffered), .D(s_axis_tvalid), .SE(scan_en_buffered), .SI(scan_in[0]), .QN(first[0]));
  BUFx2_ASAP7_75t_R u_out0 (.A(first[0]), .Y(scan_out[0]));

  // chain 1, an inverter between its flops
  SDFHx1_ASAP7_75t_R c1_0 (.CLK(gated_buffered), .D(s_axis_tuser), .SE(scan_en), .SI(scan_in[1]), .QN(first[1]));
  INVx1_ASAP7_75t_R u_hop1 (.A(first[1]), .Y(hop_inverted));
  SDFHx1_ASAP7_75t_R c1_1 (.CLK(gated_buffered), .D(first[1]), .SE(scan_en), .SI(hop_inverted), .QN(second[1]));
  BUFx2_ASAP7_75t_R u_out1 (.A(second[1]), .Y(scan_out[1]));

  // chain 2, a buffer on its scan input
  BUFx2_ASAP7_75t_R u_in2 (.A(scan_in[2]), .Y(in_buffered));
  SDFHx1_ASAP7_75t_R c2_0 (.CLK(gated_buffered), .D(s_axis_tlast), .SE(scan_en), .SI(in_buffered), .QN(first[2]));
  SDFHx1_ASAP7_75t_R c2_1 (.CLK(gated_buffered), .D(first[2]), .SE(scan_en), .SI(first[2]), .QN(second[2]));
  SDFHx1_ASAP7_75t_R c2_2 (.CLK(gated_buffered), .D(second[2]), .SE(scan_en), .SI(second[2]), .QN(third[2]));
  BUFx2_ASAP7_75t_R u_out2 (.A(third[2]), .Y(scan_out[2]));

  // chains 3 to 7 on the free core clock, c5_1 taking the falling edge
  SDFHx1_ASAP7_75t_R c3_0 (.CLK(clk_core), .D(cfg_req), .SE(scan_en), .SI(scan_in[3]), .QN(first[3]));
  BUFx2_ASAP7_75t_R u_out3 (.A(first[3]), .Y(scan_out[3]));

  SDFHx1_ASAP7_75t_R c4_0 (.CLK(clk_core), .D(cfg_we), .SE(scan_en), .SI(scan_in[4]), .QN(first[4]));
  SDFHx2_ASAP7_75t_R c4_1 (.CLK(clk_core), .D(first[4]), .SE(scan_en), .SI(first[4]), .QN(second[4]));
  INVx1_ASAP7_75t_R u_out4 (.A(second[4]), .Y(scan_out[4]));

  SDFHx1_ASAP7_75t_R c5_0 (.CLK(clk_core), .D(cfg_addr[0]), .SE(scan_en), .SI(scan_in[5]), .QN(first[5]));
  SDFLx1_ASAP7_75t_R c5_1 (.CLK(clk_core), .D(first[5]), .SE(scan_en), .SI(first[5]), .QN(second[5]));
  SDFHx1_ASAP7_75t_R c5_2 (.CLK(clk_core), .D(second[5]), .SE(scan_en), .SI(second[5]), .QN(third[5]));
  BUFx2_ASAP7_75t_R u_out5 (.A(third[5]), .Y(scan_out[5]));

  SDFHx1_ASAP7_75t_R c6_0 (.CLK(clk_core), .D(cfg_addr[1]), .SE(scan_en), .SI(scan_in[6]), .QN(first[6]));
  BUFx2_ASAP7_75t_R u_out6 (.A(first[6]), .Y(scan_out[6]));

  SDFHx1_ASAP7_75t_R c7_0 (.CLK(clk_core), .D(cfg_addr[2]), .SE(scan_en), .SI(scan_in[7]), .QN(first[7]));
  SDFHx1_ASAP7_75t_R c7_1 (.CLK(clk_core), .D(first[7]), .SE(scan_en), .SI(first[7]), .QN(second[7]));
  BUFx2_ASAP7_75t_R u_out7 (.A(second[7]), .Y(scan_out[7]));

  // chain 8 on the register port clock
  SDFHx1_ASAP7_75t_R c8_0 (.CLK(clk_cfg), .D(cfg_addr[3]), .SE(scan_en), .SI(scan_in[8]), .QN(first[8]));
  SDFHx1_ASAP7_75t_R c8_1 (.CLK(clk_cfg), .D(first[8]), .SE(scan_en), .SI(first[8]), .QN(second[8]));
  SDFHx1_ASAP7_75t_R c8_2 (.CLK(clk_cfg), .D(second[8]), .SE(scan_en), .SI(second[8]), .QN(third[8]));
  BUFx2_ASAP7_75t_R u_out8 (.A(third[8]), .Y(scan_out[8]));
endmodule
