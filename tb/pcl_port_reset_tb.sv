// =============================================================================
// pcl_port_reset_tb.sv
// Register port reset seen at the ports
// =============================================================================

`timescale 1ns/1ps

module pcl_port_reset_tb;

  localparam real CFG_PERIOD_NS    = 5.0;
  localparam int  POWER_UP_CYCLES  = 8;
  localparam int  QUIET_CYCLES     = 7;
  localparam int  CORE_RESET_EDGES = 2;
  localparam int  ACCESS_LIMIT     = 64;
  localparam int  REPORT_LIMIT     = 10;
  localparam real WATCHDOG_NS      = 20_000.0;

  // Register map
  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_STATUS  = 12'h001;
  localparam logic [11:0] ADDR_COMMIT  = 12'h002;
  localparam logic [11:0] ADDR_IMAGE   = 12'h010;
  localparam logic [11:0] ADDR_CLUSTER = 12'h013;

  localparam logic [31:0] ID_VALUE      = 32'h5043_4C01;
  localparam logic [31:0] IMAGE_VALUE   = 32'h0123_0456;
  localparam logic [31:0] IMAGE_CUT     = 32'h0789_0ABC;
  localparam logic [31:0] IMAGE_FINAL   = 32'h0240_0280;
  localparam logic [31:0] CLUSTER_VALUE = 32'h0005_A5A5;

  // ---------------------------------------------------------------------------
  // Clocks and design
  // ---------------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  real  core_period_ns;

  // The core period has no default, so that a run cannot fall back to the
  // other grade's clock.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns) || core_period_ns <= 0.0) begin
      $display("BENCH FAIL port_reset no clk_core period given (+period_ns)");
      $fatal(1, "port_reset: no clk_core period");
    end
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  always #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;

  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n  = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        cfg_req    = 1'b0;
  logic        cfg_we     = 1'b0;
  logic [11:0] cfg_addr   = '0;
  logic [31:0] cfg_wdata  = '0;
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
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Failures
  // ---------------------------------------------------------------------------

  int failures   = 0;
  int checks     = 0;
  int step_start = 0;

  // Port checks run every cycle, so only the first few failures are printed.
  function automatic void fail(input string name, input string text);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("BENCH FAIL port_reset %s: %s at %0.3f ns", name, text, $realtime);
  endfunction

  function automatic void expect_equal(input string name, input string what,
                                       input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want)
      fail(name, $sformatf("%s is 0x%08x, expected 0x%08x", what, got, want));
  endfunction

  task automatic step_begin();
    step_start = failures;
  endtask

  task automatic step_end(input string name);
    if (failures == step_start)
      $display("BENCH port_reset %s: pass", name);
    else
      $display("BENCH port_reset %s: %0d failures", name, failures - step_start);
  endtask

  // ---------------------------------------------------------------------------
  // Reset history
  // ---------------------------------------------------------------------------

  // Rising edges of clk_cfg in a row with rst_cfg_n low, and with it high
  // since the last low one
  int     low_edges  = 0;
  int     high_edges = 0;
  longint cfg_cycles = 0;

  always @(posedge clk_cfg) begin
    cfg_cycles <= cfg_cycles + 1;
    if (!rst_cfg_n) begin
      low_edges  <= low_edges + 1;
      high_edges <= 0;
    end else begin
      low_edges  <= 0;
      high_edges <= high_edges + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Port monitor
  // ---------------------------------------------------------------------------

  // The master and the monitor share one process, so that an acknowledge is
  // judged against the access outstanding in its own cycle. Inputs change and
  // outputs are sampled at the falling edge of clk_cfg.
  logic        watch       = 1'b0;
  logic        outstanding = 1'b0;
  logic        acked       = 1'b0;
  logic        acked_last  = 1'b0;
  logic [31:0] held_rdata  = '0;

  task automatic tick();
    logic rdata_open;
    logic rdata_clear;

    @(negedge clk_cfg);
    acked_last = acked;
    acked      = cfg_ack === 1'b1;

    // Judged from the second edge of the power-up reset
    if (low_edges >= 2)
      watch = 1'b1;
    if (!watch)
      return;

    // cfg_rdata may load read data at the first edge of a port reset and is
    // 0 from the next edge on, however short the reset.
    rdata_open  = low_edges == 1;
    rdata_clear = low_edges >= 2 || high_edges == 1;

    checks++;
    if ($isunknown(cfg_ack) || $isunknown(cfg_rdata))
      fail("unknown", $sformatf("cfg_ack %b, cfg_rdata 0x%08x", cfg_ack, cfg_rdata));

    if (low_edges >= 1 && cfg_ack !== 1'b0)
      fail("ack_in_reset", $sformatf("cfg_ack high after edge %0d with rst_cfg_n low", low_edges));

    if (rdata_clear) begin
      if (cfg_rdata !== '0)
        fail("rdata_reset", $sformatf("cfg_rdata is 0x%08x on the edge after one with rst_cfg_n low, expected 0",
                                      cfg_rdata));
      held_rdata = '0;
    end

    if (acked) begin
      if (acked_last)
        fail("ack_pulse", "cfg_ack high for more than one clk_cfg cycle");
      if (!outstanding)
        fail("ack_spurious", "cfg_ack with no access outstanding");
      if (high_edges <= QUIET_CYCLES)
        fail("ack_early", $sformatf("cfg_ack %0d edges after a port reset, within the wait of %0d",
                                    high_edges, QUIET_CYCLES));
      held_rdata = cfg_rdata;
    end else if (rdata_open) begin
      held_rdata = cfg_rdata;
    end else if (!rdata_clear && cfg_rdata !== held_rdata) begin
      fail("rdata_held", $sformatf("cfg_rdata changed to 0x%08x from 0x%08x without an acknowledge",
                                   cfg_rdata, held_rdata));
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  // Port reset of the given number of clk_cfg edges, from a falling edge
  task automatic port_reset(input int cycles);
    rst_cfg_n = 1'b0;
    do tick(); while (low_edges < cycles);
    rst_cfg_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Register port master
  // ---------------------------------------------------------------------------

  task automatic present(input logic we, input logic [11:0] addr, input logic [31:0] wdata);
    cfg_req     = 1'b1;
    cfg_we      = we;
    cfg_addr    = addr;
    cfg_wdata   = wdata;
    outstanding = 1'b1;
  endtask

  task automatic withdraw();
    cfg_req     = 1'b0;
    outstanding = 1'b0;
  endtask

  // Waits for the acknowledge of the access presented, then ends it.
  task automatic finish_access(input string name, input int limit,
                               output logic done, output logic [31:0] data);
    int waited = 0;

    done = 1'b0;
    data = 'x;
    while (!done && waited < limit) begin
      tick();
      waited++;
      if (acked) begin
        done = 1'b1;
        data = cfg_rdata;
      end
    end
    checks++;
    if (!done)
      fail(name, $sformatf("%s of 0x%03x not acknowledged within %0d clk_cfg cycles",
                           cfg_we ? "write" : "read", cfg_addr, limit));
    withdraw();
  endtask

  task automatic read_check(input string name, input logic [11:0] addr, input logic [31:0] want);
    logic        done;
    logic [31:0] data;

    present(1'b0, addr, '0);
    finish_access(name, ACCESS_LIMIT, done, data);
    if (done)
      expect_equal(name, $sformatf("read of 0x%03x", addr), data, want);
  endtask

  task automatic read(input string name, input logic [11:0] addr, output logic [31:0] data);
    logic done;

    present(1'b0, addr, '0);
    finish_access(name, ACCESS_LIMIT, done, data);
  endtask

  // The acknowledge of a write carries the register's value before it.
  task automatic write_check(input string name, input logic [11:0] addr, input logic [31:0] value,
                             input logic [31:0] previous);
    logic        done;
    logic [31:0] data;

    present(1'b1, addr, value);
    finish_access(name, ACCESS_LIMIT, done, data);
    if (done)
      expect_equal(name, $sformatf("read data with the write of 0x%03x", addr), data, previous);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int reset_cycles = 4;

  initial begin
    logic        done;
    logic [31:0] data;

    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    if (reset_cycles < 2) begin
      $display("BENCH FAIL port_reset +reset_cycles=%0d, at least 2 needed", reset_cycles);
      $fatal(1, "port_reset: reset too short");
    end
    $display("BENCH port_reset clk_cfg period %0.3f ns, port resets of %0d cycles", CFG_PERIOD_NS, reset_cycles);

    // Both resets from power-up, the core released at its own falling edge
    step_begin();
    idle(POWER_UP_CYCLES);
    rst_cfg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;

    idle(QUIET_CYCLES + 1);
    read_check("power_up", ADDR_ID, ID_VALUE);
    read_check("power_up", ADDR_STATUS, 32'h0);
    read_check("power_up", ADDR_IMAGE, 32'h0);
    write_check("power_up", ADDR_IMAGE, IMAGE_VALUE, 32'h0);
    read_check("power_up", ADDR_IMAGE, IMAGE_VALUE);
    write_check("power_up", ADDR_CLUSTER, CLUSTER_VALUE, 32'h0);
    write_check("power_up", ADDR_COMMIT, 32'h1, 32'h0);
    read_check("power_up", ADDR_STATUS, 32'h1);
    read_check("power_up", ADDR_IMAGE, IMAGE_VALUE);
    step_end("accesses after both resets");

    // cfg_rdata still holds IMAGE here, so its clearing shows.
    step_begin();
    rst_cfg_n = 1'b0;
    tick();
    checks++;
    if (cfg_ack !== 1'b0)
      fail("short_reset", "cfg_ack high after the one edge of the port reset");
    rst_cfg_n = 1'b1;
    tick();
    expect_equal("short_reset", "cfg_rdata on the edge after a one-cycle port reset", cfg_rdata, 32'h0);

    // Presented in the first cycle after the reset, and captured after the wait
    read_check("short_reset", ADDR_IMAGE, IMAGE_VALUE);
    read_check("short_reset", ADDR_CLUSTER, CLUSTER_VALUE);
    read_check("short_reset", ADDR_STATUS, 32'h1);
    step_end("one-cycle port reset");

    step_begin();
    read_check("long_reset", ADDR_ID, ID_VALUE);
    port_reset(reset_cycles);
    expect_equal("long_reset", "cfg_rdata after the port reset", cfg_rdata, 32'h0);
    idle(QUIET_CYCLES + 1);
    read_check("long_reset", ADDR_IMAGE, IMAGE_VALUE);
    read_check("long_reset", ADDR_STATUS, 32'h1);
    step_end("registers kept through a port reset");

    // A read of ID held through a port reset gets one acknowledge, with ID.
    step_begin();
    present(1'b0, ADDR_ID, '0);
    idle(2);
    checks++;
    if (acked)
      fail("held_read", "read of ID acknowledged before the port reset");
    port_reset(reset_cycles);
    finish_access("held_read", ACCESS_LIMIT, done, data);
    if (done)
      expect_equal("held_read", "read of ID held through the port reset", data, ID_VALUE);
    idle(QUIET_CYCLES + 4);
    read_check("held_read", ADDR_CLUSTER, CLUSTER_VALUE);
    read_check("held_read", ADDR_IMAGE, IMAGE_VALUE);
    step_end("read held through a port reset");

    // A write withdrawn after the first reset edge may or may not be
    // performed, and is never acknowledged.
    step_begin();
    present(1'b1, ADDR_IMAGE, IMAGE_CUT);
    idle(2);
    checks++;
    if (acked)
      fail("cut_write", "write of IMAGE acknowledged before the port reset");
    rst_cfg_n = 1'b0;
    tick();
    withdraw();
    while (low_edges < reset_cycles)
      tick();
    rst_cfg_n = 1'b1;
    read_check("cut_write", ADDR_ID, ID_VALUE);
    read("cut_write", ADDR_IMAGE, data);
    checks++;
    if (data !== IMAGE_VALUE && data !== IMAGE_CUT)
      fail("cut_write", $sformatf("IMAGE is 0x%08x after a cut write of 0x%08x over 0x%08x",
                                  data, IMAGE_CUT, IMAGE_VALUE));
    write_check("cut_write", ADDR_IMAGE, IMAGE_FINAL, data);
    read_check("cut_write", ADDR_IMAGE, IMAGE_FINAL);
    step_end("write cut by a port reset");

    // Core reset of two clk_core edges with the port idle
    step_begin();
    idle(2);
    rst_core_n = 1'b0;
    repeat (CORE_RESET_EDGES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    tick();
    read_check("core_reset", ADDR_STATUS, 32'h0);
    read_check("core_reset", ADDR_IMAGE, 32'h0);
    read_check("core_reset", ADDR_CLUSTER, 32'h0);
    read_check("core_reset", ADDR_ID, ID_VALUE);
    write_check("core_reset", ADDR_IMAGE, IMAGE_VALUE, 32'h0);
    read_check("core_reset", ADDR_IMAGE, IMAGE_VALUE);
    step_end("registers cleared by a core reset");

    idle(QUIET_CYCLES);
    if (failures > REPORT_LIMIT)
      $display("BENCH port_reset %0d more failures not printed", failures - REPORT_LIMIT);
    if (failures == 0) begin
      $display("BENCH port_reset %0d checks in %0d clk_cfg cycles, clk_core period %0.3f ns",
               checks, cfg_cycles, core_period_ns);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL port_reset %0d of %0d checks failed, clk_core period %0.3f ns",
               failures, checks, core_period_ns);
      $error("port_reset: %0d failures", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL port_reset watchdog at %0.3f ns", $realtime);
    $fatal(1, "port_reset: watchdog");
  end

endmodule
