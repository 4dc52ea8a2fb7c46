// =============================================================================
// xcheck_bad.sv
// Top with an unreset valid flop
// =============================================================================

module pcl (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tid,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic pending;

  always_ff @(posedge clk_core) begin
    s_axis_tready <= rst_core_n;
    pending       <= pending | s_axis_tvalid;
    m_axis_tvalid <= pending;
  end

  always_ff @(posedge clk_cfg) begin
    cfg_ack <= rst_cfg_n & cfg_req;
  end

  assign m_axis_tdata = '0;
  assign m_axis_tuser = 1'b0;
  assign m_axis_tlast = 1'b0;
  assign cfg_rdata    = '0;
  assign scan_out     = '0;

endmodule
