// =============================================================================
// pcl_xcheck_tb.sv
// Unknown control outputs after reset in either order
// =============================================================================

`timescale 1ns/1ps

module pcl_xcheck_tb;

  localparam real CFG_PERIOD_NS    = 5.0;
  localparam int  RESET_CYCLES     = 8;
  localparam int  SETTLE_CYCLES    = 4;
  localparam int  PORT_LAG_CYCLES  = 16;
  localparam int  ACCESS_LIMIT     = 40;

  // Core reset of two clk_core edges from CORE_RESET_NS ahead of the port
  // reset. Where clk_cfg is stopped, its first rising edge is at CFG_START_NS.
  localparam real CORE_RESET_NS    = 3.0;
  localparam int  CORE_RESET_EDGES = 2;
  localparam real CFG_START_NS     = 17.5;
  localparam int  EARLY_CFG_EDGES  = 4;

  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_IMAGE  = 12'h010;
  localparam logic [31:0] IMAGE_VALUE = 32'h0123_0456;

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

  logic cfg_clock_on = 1'b0;

  initial begin
    wait (cfg_clock_on);
    forever begin
      #(CFG_PERIOD_NS / 2.0);
      clk_cfg = ~clk_cfg;
    end
  end

  logic        cfg_req   = 1'b0;
  logic        cfg_we    = 1'b0;
  logic [11:0] cfg_addr  = '0;
  logic [31:0] cfg_wdata = '0;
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
  // Register accesses
  // ---------------------------------------------------------------------------

  int accesses        = 0;
  int access_failures = 0;

  // Read data is compared only where +check_data is given. In a netlist run
  // the registers can stay unknown after a core reset that ends before the
  // port reset, because the core's enables depend on the port's unreset
  // levels until then, although no access can be performed.
  bit check_data = 1'b0;

  // Inputs change and outputs are read at the falling edge of clk_cfg.
  task automatic access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                        input logic [31:0] want);
    int cycles;

    accesses++;
    @(negedge clk_cfg);
    cfg_req   = 1'b1;
    cfg_we    = we;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cycles    = 0;
    do begin
      @(negedge clk_cfg);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < ACCESS_LIMIT);

    if (cfg_ack !== 1'b1) begin
      access_failures++;
      $display("FAIL  xcheck %s of 0x%03x not acknowledged within %0d clk_cfg cycles, cfg_ack %b at %0.3f ns",
               we ? "write" : "read", addr, ACCESS_LIMIT, cfg_ack, $realtime);
    end else if (check_data && cfg_rdata !== want) begin
      access_failures++;
      $display("FAIL  xcheck %s of 0x%03x acknowledged with 0x%08x, expected 0x%08x at %0.3f ns",
               we ? "write" : "read", addr, cfg_rdata, want, $realtime);
    end
    cfg_req = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // The resets are released together, or one of them ends first. In
  // core_first both are low from power-up. In core_then_port a short core
  // reset ends before the port reset is asserted, and in core_before_clock
  // it also ends before clk_cfg starts. In port_then_core the port reset and
  // its wait end before the core reset, with clk_core running. A read of
  // STATUS and a write and read of IMAGE follow the last reset.
  int    idle_cycles = 1000;
  string resets      = "together";

  initial begin
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("resets=%s", resets));
    check_data = $test$plusargs("check_data");

    case (resets)
      "together", "core_first": begin
        cfg_clock_on = 1'b1;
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
        rst_core_n = 1'b1;
        if (resets == "core_first")
          repeat (PORT_LAG_CYCLES) @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
      end

      "core_then_port", "core_before_clock": begin
        rst_core_n   = 1'b1;
        rst_cfg_n    = 1'b1;
        cfg_clock_on = resets == "core_then_port";
        #(CORE_RESET_NS);
        rst_core_n = 1'b0;
        repeat (CORE_RESET_EDGES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_watch = 1'b1;

        // Port reset after the core reset has ended
        if (!cfg_clock_on) begin
          #(CFG_START_NS - CFG_PERIOD_NS / 2.0 - $realtime);
          cfg_clock_on = 1'b1;
        end
        repeat (EARLY_CFG_EDGES) @(negedge clk_cfg);
        rst_cfg_n = 1'b0;
        repeat (SETTLE_CYCLES) @(negedge clk_cfg);
        cfg_watch = 1'b1;
        repeat (RESET_CYCLES - SETTLE_CYCLES) @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
      end

      // Port reset and its wait first, with clk_core running unreset
      "port_then_core": begin
        cfg_clock_on = 1'b1;
        rst_core_n   = 1'b1;
        repeat (SETTLE_CYCLES) @(negedge clk_cfg);
        cfg_watch = 1'b1;
        repeat (RESET_CYCLES - SETTLE_CYCLES) @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
        repeat (PORT_LAG_CYCLES) @(negedge clk_cfg);
        rst_core_n = 1'b0;
        repeat (CORE_RESET_EDGES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_watch = 1'b1;
      end

      default: begin
        $display("FAIL  xcheck reset order %s unknown (+resets=together|core_first|core_then_port|core_before_clock|port_then_core)", resets);
        $fatal(1, "xcheck: unknown reset order");
      end
    endcase

    if (resets != "together") begin
      access(1'b0, ADDR_STATUS, '0, '0);
      access(1'b1, ADDR_IMAGE, IMAGE_VALUE, '0);
      access(1'b0, ADDR_IMAGE, '0, IMAGE_VALUE);
    end
    repeat (idle_cycles) @(negedge clk_core);

    if (failures == 0 && access_failures == 0) begin
      if (resets == "together")
        $display("PASS  xcheck control outputs known from %0d cycles into reset through %0d idle cycles after it, clk_core period %0.3f ns",
                 SETTLE_CYCLES, idle_cycles, core_period_ns);
      else
        $display("PASS  xcheck resets %s, control outputs known from early in each reset through %0d idle cycles after both, %0d register accesses acknowledged, read data %s, clk_core period %0.3f ns",
                 resets, idle_cycles, accesses, check_data ? "checked" : "not checked", core_period_ns);
    end else begin
      if (failures > 0)
        $display("FAIL  xcheck %0d control outputs unknown, clk_core period %0.3f ns", failures, core_period_ns);
      if (access_failures > 0)
        $display("FAIL  xcheck %0d of %0d register accesses failed, clk_core period %0.3f ns",
                 access_failures, accesses, core_period_ns);
      $error("xcheck: %0d control outputs unknown, %0d register accesses failed", failures, access_failures);
    end
    $finish;
  end

endmodule
