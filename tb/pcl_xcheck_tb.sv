// =============================================================================
// pcl_xcheck_tb.sv
// Unknown control outputs after reset, inputs idle
// =============================================================================

`timescale 1ns/1ps

module pcl_xcheck_tb;

  localparam real CFG_PERIOD_NS  = 5.0;
  localparam int  RESET_CYCLES   = 8;
  localparam int  SETTLE_CYCLES  = 4;

  // ---------------------------------------------------------------------------
  // Clocks and idle inputs
  // ---------------------------------------------------------------------------

  logic clk_core   = 1'b0;
  logic clk_cfg    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n  = 1'b0;
  real  core_period_ns;

  // The core period has no default, so that a run cannot fall back to the
  // other grade's clock.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns) || core_period_ns <= 0.0) begin
      $display("FAIL  xcheck no clk_core period given (+period_ns)");
      $fatal(1, "xcheck: no clk_core period");
    end
    $display("xcheck clk_core period %0.3f ns, clk_cfg period %0.3f ns", core_period_ns, CFG_PERIOD_NS);
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  always #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;

  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        s_axis_tready;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [8:0]  scan_out;

  pcl dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tid    (2'd0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (12'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Watch
  // ---------------------------------------------------------------------------

  // Each output is watched from the time its own domain has seen a few edges
  // of reset, since every flop has a synchronous reset or none.
  logic core_watch = 1'b0;
  logic cfg_watch  = 1'b0;
  logic [4:0] reported = '0;
  int   failures = 0;
  longint core_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  task automatic flag(input int index, input string name, input logic value);
    if (!reported[index] && $isunknown(value)) begin
      reported[index] = 1'b1;
      failures++;
      $display("FAIL  xcheck %s is %b at %0.3f ns, core cycle %0d", name, value, $realtime, core_cycle);
    end
  endtask

  always @(negedge clk_core) begin
    if (core_watch) begin
      flag(0, "s_axis_tready", s_axis_tready);
      flag(1, "m_axis_tvalid", m_axis_tvalid);
      flag(2, "m_axis_tuser",  m_axis_tuser);
      flag(3, "m_axis_tlast",  m_axis_tlast);
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_watch)
      flag(4, "cfg_ack", cfg_ack);
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int idle_cycles = 1000;

  initial begin
    void'($value$plusargs("idle_cycles=%d", idle_cycles));

    fork
      begin
        repeat (SETTLE_CYCLES) @(negedge clk_core);
        core_watch = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(negedge clk_cfg);
        cfg_watch = 1'b1;
      end
    join

    repeat (RESET_CYCLES) @(negedge clk_cfg);
    rst_cfg_n  = 1'b1;
    rst_core_n = 1'b1;
    repeat (idle_cycles) @(negedge clk_core);

    if (failures == 0)
      $display("PASS  xcheck control outputs known from %0d cycles into reset through %0d idle cycles after it, clk_core period %0.3f ns",
               SETTLE_CYCLES, idle_cycles, core_period_ns);
    else begin
      $display("FAIL  xcheck %0d control outputs unknown, clk_core period %0.3f ns", failures, core_period_ns);
      $error("xcheck: %0d control outputs unknown", failures);
    end
    $finish;
  end

endmodule
