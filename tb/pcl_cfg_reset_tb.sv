// =============================================================================
// pcl_cfg_reset_tb.sv
// Register port reset during and around accesses
// =============================================================================

`timescale 1ns/1ps

module pcl_cfg_reset_tb;

  localparam real CFG_PERIOD_NS    = 5.0;
  localparam int  RESET_CYCLES     = 8;
  localparam int  ACCESS_LIMIT     = 40;
  localparam int  QUIET_CYCLES     = 7;
  localparam int  DRAIN_LIMIT      = 2600;
  localparam int  CLEAR_LIMIT      = 400;
  localparam int  REPORT_LIMIT     = 3;
  localparam real WATCHDOG_NS      = 1_200_000.0;

  // Power-up timing: a core reset of two clk_core edges from CORE_RESET_NS,
  // and clk_cfg stopped until its first rising edge at CFG_START_NS
  localparam real CORE_RESET_NS    = 3.0;
  localparam real CFG_START_NS     = 17.5;
  localparam int  CORE_RESET_EDGES = 2;
  localparam int  EARLY_CFG_EDGES  = 4;
  localparam int  PORT_RESET_EDGES = 4;

  // Two core resets around a held write: the first reset edge lands within
  // PHASE_WINDOW_PS of each of PHASES offsets after a clk_cfg rising edge
  localparam int  PHASES           = 5;
  localparam int  PHASE_WINDOW_PS  = 300;
  localparam int  PHASE_LIMIT      = 1000;
  localparam int  GAP_MIN          = 18;
  localparam int  GAP_MAX          = 32;
  localparam int  SETTLE_CYCLES    = 20;
  localparam int  REPORT_CYCLES    = 3;

  // Random core resets of one clk_core edge during back-to-back accesses
  localparam int  RANDOM_RESETS    = 700;
  localparam int  RANDOM_GAP_MIN   = 5;
  localparam int  RANDOM_GAP_MAX   = 124;
  localparam int  RANDOM_SEED      = 5;
  localparam int  HANG_LIMIT       = 400;

  // Power-up with clk_core started after a port reset of START_PORT_EDGES:
  // the first clk_core edge from START_BEFORE_PS before to START_AFTER_PS
  // after the end of the port's wait, with core resets of 1 to
  // START_CORE_EDGES edges
  localparam int  START_PORT_EDGES = 2;
  localparam int  START_BEFORE_PS  = 15_000;
  localparam int  START_AFTER_PS   = 15_000;
  localparam int  START_STEP_PS    = 200;
  localparam int  START_CORE_EDGES = 3;
  localparam int  START_SETTLE     = 4;
  localparam int  START_HANGS      = 10;

  localparam logic [31:0] START_VALUE = 32'h00AB_0123;

  // Register map
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h001;
  localparam logic [11:0] ADDR_COMMIT    = 12'h002;
  localparam logic [11:0] ADDR_DROPPED   = 12'h003;
  localparam logic [11:0] ADDR_FRAMES    = 12'h004;
  localparam logic [11:0] ADDR_LAST      = 12'h005;
  localparam logic [11:0] ADDR_IMAGE     = 12'h010;
  localparam logic [11:0] ADDR_DISPARITY = 12'h011;
  localparam logic [11:0] ADDR_HEIGHT    = 12'h012;
  localparam logic [11:0] ADDR_CLUSTER   = 12'h013;
  localparam logic [11:0] ADDR_CELL      = 12'h014;
  localparam logic [11:0] ADDR_CAMERA    = 12'h020;
  localparam logic [11:0] ADDR_PLANE_XY0 = 12'h023;
  localparam logic [11:0] ADDR_FB1       = 12'h028;
  localparam logic [11:0] ADDR_PLANE_Z3  = 12'h03C;

  localparam logic [31:0] ID_VALUE = 32'h5043_4C01;

  // One line of one beat, and every pixel below the confidence threshold
  localparam logic [31:0] IMAGE_VALUE     = 32'h0001_0004;
  localparam logic [31:0] DISPARITY_VALUE = 32'h000F_0FFF;

  // ---------------------------------------------------------------------------
  // Clocks and design
  // ---------------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  real  core_period_ns;

  // clk_core stops low at the falling edge after core_hold is set, and its
  // next rising edge after core_hold is cleared is at core_restart.
  bit      core_hold    = 1'b0;
  bit      core_parked  = 1'b0;
  realtime core_restart = 0.0;

  // The core period has no default, so that a run cannot fall back to the
  // other grade's clock.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns) || core_period_ns <= 0.0) begin
      $display("FAIL  cfg_reset no clk_core period given (+period_ns)");
      $fatal(1, "cfg_reset: no clk_core period");
    end
    $display("cfg_reset clk_core period %0.3f ns, clk_cfg period %0.3f ns", core_period_ns, CFG_PERIOD_NS);
    forever begin
      #(core_period_ns / 2.0) clk_core = ~clk_core;
      if (core_hold && !clk_core) begin
        core_parked = 1'b1;
        wait (!core_hold);
        core_parked = 1'b0;
        if (core_restart > $realtime)
          #(core_restart - $realtime);
        clk_core = 1'b1;
      end
    end
  end

  // clk_cfg is stopped low at power-up.
  initial begin
    #(CFG_START_NS);
    forever begin
      clk_cfg = ~clk_cfg;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  logic        rst_core_n    = 1'b1;
  logic        rst_cfg_n     = 1'b1;
  logic [63:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tuser  = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        cfg_req       = 1'b0;
  logic        cfg_we        = 1'b0;
  logic [11:0] cfg_addr      = '0;
  logic [31:0] cfg_wdata     = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [8:0]  scan_out;

  pcl dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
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

  int failures       = 0;
  int checks         = 0;
  int scenario_start = 0;
  int reported [string];

  // The port checks run every cycle, so each kind of failure is printed a few
  // times and then only counted.
  function automatic void fail(input string name, input string text);
    failures++;
    if (!reported.exists(name))
      reported[name] = 0;
    reported[name]++;
    if (reported[name] <= REPORT_LIMIT)
      $display("FAIL  cfg_reset %s: %s at %0.3f ns", name, text, $realtime);
  endfunction

  function automatic void expect_equal(input string name, input string what,
                                       input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want)
      fail(name, $sformatf("%s is 0x%08x, expected 0x%08x", what, got, want));
  endfunction

  task automatic scenario_begin();
    scenario_start = failures;
  endtask

  task automatic scenario_end(input string name);
    if (failures == scenario_start)
      $display("PASS  cfg_reset %s", name);
    else
      $display("FAIL  cfg_reset %s: %0d failures", name, failures - scenario_start);
  endtask

  // ---------------------------------------------------------------------------
  // Reset history
  // ---------------------------------------------------------------------------

  // Rising edges of clk_cfg with rst_cfg_n low in a row, and with it high
  // since the last low one
  int     reset_edges   = 0;
  int     release_edges = 0;
  longint cfg_cycles    = 0;

  always @(posedge clk_cfg) begin
    cfg_cycles <= cfg_cycles + 1;
    if (!rst_cfg_n) begin
      reset_edges   <= reset_edges + 1;
      release_edges <= 0;
    end else begin
      reset_edges   <= 0;
      release_edges <= release_edges + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Register port monitor
  // ---------------------------------------------------------------------------

  // The master and the monitor share one process. Inputs change and outputs
  // are read at the falling edge of clk_cfg.
  logic        outstanding = 1'b0;
  logic        acked       = 1'b0;
  logic        acked_last  = 1'b0;
  logic [31:0] held_rdata  = '0;
  logic        rdata_known = 1'b0;
  logic        rdata_free  = 1'b0;
  logic        watch       = 1'b0;
  int          last_reset_edges = 0;

  task automatic tick();
    @(negedge clk_cfg);
    acked_last = acked;
    acked      = cfg_ack === 1'b1;

    if (reset_edges >= 1) begin
      checks++;
      if (cfg_ack !== 1'b0)
        fail("ack_in_reset", $sformatf("cfg_ack is %b after edge %0d with rst_cfg_n low", cfg_ack, reset_edges));
    end

    // Both outputs are known from the second edge of the power-up reset on.
    if (reset_edges >= 2)
      watch = 1'b1;
    if (watch) begin
      checks++;
      if ($isunknown(cfg_ack))
        fail("ack_unknown", $sformatf("cfg_ack is %b", cfg_ack));
      if ($isunknown(cfg_rdata))
        fail("rdata_unknown", $sformatf("cfg_rdata is 0x%08x", cfg_rdata));
    end

    // At the first edge of a port reset the registered reset has not taken
    // effect, so an acknowledge due there loads cfg_rdata while cfg_ack is
    // held low. The interface leaves cfg_rdata open at that edge, and a reset
    // of one edge may clear it at the next one.
    rdata_free = reset_edges == 1;
    if (reset_edges >= 2) begin
      checks++;
      if (cfg_rdata !== '0)
        fail("rdata_cleared", $sformatf("cfg_rdata is 0x%08x after edge %0d with rst_cfg_n low, expected 0",
                                        cfg_rdata, reset_edges));
      held_rdata  = '0;
      rdata_known = 1'b1;
    end else if (reset_edges == 0 && release_edges == 1 && last_reset_edges == 1 && cfg_rdata === '0) begin
      held_rdata = '0;
    end

    if (acked) begin
      checks++;
      if (acked_last)
        fail("ack_pulse", "cfg_ack high for more than one clk_cfg cycle");
      if (!outstanding)
        fail("ack_spurious", "cfg_ack with no access outstanding");
      if (release_edges <= QUIET_CYCLES)
        fail("ack_early", $sformatf("cfg_ack %0d edges after the port reset, within the wait of %0d",
                                    release_edges, QUIET_CYCLES));
      held_rdata  = cfg_rdata;
      rdata_known = 1'b1;
    end else if (rdata_free) begin
      held_rdata = cfg_rdata;
    end else if (rdata_known && reset_edges < 2) begin
      checks++;
      if (cfg_rdata !== held_rdata)
        fail("rdata_held", $sformatf("cfg_rdata changed to 0x%08x from 0x%08x without an acknowledge",
                                     cfg_rdata, held_rdata));
    end

    if (reset_edges > 0)
      last_reset_edges = reset_edges;
  endtask

  // ---------------------------------------------------------------------------
  // Register port master
  // ---------------------------------------------------------------------------

  // One access, with an optional port reset asserted reset_at cycles after the
  // access is presented and held low for reset_cycles edges. The master is
  // reset with the port and drops an unacknowledged request, unless hold is
  // set. A negative reset_at gives a plain access.
  task automatic access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                        input int reset_at, input int reset_cycles, input logic hold,
                        output logic done, output logic [31:0] data);
    int   cycle;
    logic reset_left;
    logic withdraw;

    done        = 1'b0;
    data        = 'x;
    cfg_req     = 1'b1;
    cfg_we      = we;
    cfg_addr    = addr;
    cfg_wdata   = wdata;
    outstanding = 1'b1;
    reset_left  = reset_at >= 0;
    withdraw    = 1'b0;
    cycle       = 0;

    while (outstanding || reset_left || !rst_cfg_n) begin
      if (reset_left && cycle == reset_at) begin
        rst_cfg_n  = 1'b0;
        reset_left = 1'b0;
        withdraw   = !hold;
      end

      tick();
      cycle++;

      if (outstanding && acked) begin
        done        = 1'b1;
        data        = cfg_rdata;
        outstanding = 1'b0;
        cfg_req     = 1'b0;
      end

      // The master is reset at the same edge as the port, so its request
      // falls one cycle after rst_cfg_n.
      if (withdraw) begin
        withdraw    = 1'b0;
        outstanding = 1'b0;
        cfg_req     = 1'b0;
      end

      if (!rst_cfg_n && reset_edges >= reset_cycles)
        rst_cfg_n = 1'b1;

      if (outstanding && cycle > ACCESS_LIMIT + reset_cycles) begin
        fail("no_ack", $sformatf("no acknowledge for the %s of 0x%03x within %0d cycles",
                                 we ? "write" : "read", addr, cycle));
        outstanding = 1'b0;
        cfg_req     = 1'b0;
      end
    end
  endtask

  task automatic read_check(input string name, input logic [11:0] addr, input logic [31:0] want);
    logic        done;
    logic [31:0] data;

    access(1'b0, addr, '0, -1, 0, 1'b0, done, data);
    if (done)
      expect_equal(name, $sformatf("read of 0x%03x", addr), data, want);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] value);
    logic        done;
    logic [31:0] data;

    access(1'b1, addr, value, -1, 0, 1'b0, done, data);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] value);
    logic done;

    access(1'b0, addr, '0, -1, 0, 1'b0, done, value);
  endtask

  // Port reset with the master idle
  task automatic port_reset(input int cycles);
    rst_cfg_n = 1'b0;
    while (reset_edges < cycles)
      tick();
    rst_cfg_n = 1'b1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  // ---------------------------------------------------------------------------
  // Input and output streams
  // ---------------------------------------------------------------------------

  task automatic send_beat(input logic user, input logic last);
    @(negedge clk_core);
    s_axis_tdata  = '0;
    s_axis_tuser  = user;
    s_axis_tlast  = last;
    s_axis_tvalid = 1'b1;
    do @(posedge clk_core); while (s_axis_tready !== 1'b1);
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  // Output beats count only after the reset of both domains, since a
  // two-state simulator starts the core from random contents.
  bit          powered_up    = 1'b0;
  int          trailer_beats = 0;
  logic [63:0] trailer [4];

  always @(posedge clk_core) begin
    if (powered_up && rst_core_n && m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b1) begin
      if (trailer_beats < 4)
        trailer[trailer_beats] <= m_axis_tdata;
      trailer_beats <= trailer_beats + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Power-up state
  // ---------------------------------------------------------------------------

  // The port's unreset clk_cfg flops power up holding a write that was never
  // presented. The core side's synchronizers settle from them while clk_cfg
  // is stopped.
  string       power_up = "commit";
  logic        power_up_answer;
  logic [11:0] power_up_addr;
  logic [31:0] power_up_wdata;

  task automatic power_up_state();
    void'($value$plusargs("power_up=%s", power_up));
    case (power_up)
      "commit": begin
        power_up_answer = 1'b1;
        power_up_addr   = ADDR_COMMIT;
        power_up_wdata  = 32'h0;
      end
      "image": begin
        power_up_answer = 1'b1;
        power_up_addr   = ADDR_IMAGE;
        power_up_wdata  = 32'h0123_0456;
      end
      "answer": begin
        power_up_answer = 1'b0;
        power_up_addr   = ADDR_HEIGHT;
        power_up_wdata  = 32'hFF38_0BB8;
      end
      default: begin
        $display("FAIL  cfg_reset power-up state %s unknown (+power_up=commit|image|answer)", power_up);
        $fatal(1, "cfg_reset: unknown power-up state");
      end
    endcase
    $display("cfg_reset power-up state %s: request 1, answer %b, held write of 0x%08x to 0x%03x",
             power_up, power_up_answer, power_up_wdata, power_up_addr);

    // Every flop starts unknown in the simulator, so the state is deposited.
    dut.u_cfg_port.request            = 1'b1;
    dut.u_cfg_port.answer             = power_up_answer;
    dut.u_cfg_port.u_sync_ack.meta    = 1'b0;
    dut.u_cfg_port.u_sync_ack.q       = 1'b0;
    dut.u_cfg_port.u_sync_report.meta = 1'b0;
    dut.u_cfg_port.u_sync_report.q    = 1'b0;
    dut.u_cfg_port.held_we            = 1'b1;
    dut.u_cfg_port.held_addr          = power_up_addr;
    dut.u_cfg_port.held_wdata         = power_up_wdata;
  endtask

  // ---------------------------------------------------------------------------
  // Core resets around accesses
  // ---------------------------------------------------------------------------

  // Rising edges of clk_core at which rst_core_n was low
  realtime core_reset_times [$];

  // Offset of a time after the last rising edge of clk_cfg, in ps
  function automatic int cfg_phase_ps(input realtime at);
    longint at_ps;

    at_ps = longint'(at * 1000.0) - longint'(CFG_START_NS * 1000.0);
    return int'(at_ps % longint'(CFG_PERIOD_NS * 1000.0));
  endfunction

  // Core reset low across exactly one rising edge of clk_core, from one
  // falling edge to the next
  task automatic core_reset_pulse();
    rst_core_n = 1'b0;
    @(posedge clk_core);
    core_reset_times.push_back($realtime);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // Seeded streams, one for the resets and one for the accesses, so that
  // neither depends on the order in which the simulator runs the processes
  int unsigned reset_random  = 0;
  int unsigned access_random = 0;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int uniform(inout int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  // Two core resets gap clk_core cycles apart, the first at the given phase
  // after a rising edge of clk_cfg
  logic    pair_done        = 1'b0;
  realtime first_reset_time = 0.0;

  task automatic core_reset_pair(input int phase, input int gap);
    int target;
    int offset;
    int wait_cycles;

    pair_done   = 1'b0;
    target      = int'(phase * CFG_PERIOD_NS * 1000.0 / PHASES);
    wait_cycles = 0;
    do begin
      @(negedge clk_core);
      wait_cycles++;
      offset = cfg_phase_ps($realtime + core_period_ns / 2.0) - target;
    end while (!(offset >= 0 && offset < PHASE_WINDOW_PS) && wait_cycles < PHASE_LIMIT);
    if (wait_cycles >= PHASE_LIMIT)
      fail("held_write", $sformatf("no clk_core edge within %0d ps after %0d ps of the clk_cfg cycle",
                                   PHASE_WINDOW_PS, target));

    core_reset_pulse();
    first_reset_time = core_reset_times[$];
    repeat (gap - 1) @(negedge clk_core);
    core_reset_pulse();
    pair_done = 1'b1;
  endtask

  // A write of IMAGE presented as the first of two core resets ends and held
  // until its acknowledge. Each report abandons it, so it is performed on the
  // reset registers and acknowledged once, with 0. A write acknowledged before
  // the second reset is lost to it, and one acknowledged within REPORT_CYCLES
  // after it may be.
  int held_case = 0;

  task automatic held_write(input int phase, input int gap);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] readback;
    logic        done;
    logic        early;
    logic        lost;
    int          acks;
    int          cycles;
    realtime     ack_time;
    string       where;

    value = 32'h00AB_0123 + held_case * 32'h0001_0001;
    held_case++;
    acks     = 0;
    data     = 'x;
    ack_time = 0.0;

    fork
      core_reset_pair(phase, gap);
      begin
        @(posedge rst_core_n);
        cfg_req     = 1'b1;
        cfg_we      = 1'b1;
        cfg_addr    = ADDR_IMAGE;
        cfg_wdata   = value;
        outstanding = 1'b1;
        cycles      = 0;
        while (!(pair_done && cycles >= (acks == 0 ? ACCESS_LIMIT : SETTLE_CYCLES))) begin
          tick();
          if (pair_done)
            cycles++;
          if (acked) begin
            acks++;
            cycles = 0;
            if (acks == 1) begin
              data     = cfg_rdata;
              ack_time = $realtime;
            end
            outstanding = 1'b0;
            cfg_req     = 1'b0;
          end
        end
        outstanding = 1'b0;
        cfg_req     = 1'b0;
      end
    join

    where = $sformatf("core resets at %0.3f ns (%0d ps after clk_cfg) and %0d cycles later",
                      first_reset_time, cfg_phase_ps(first_reset_time), gap);
    if (acks > 0)
      where = {where, $sformatf(", acknowledge at %0.3f ns", ack_time)};
    checks++;
    if (acks == 0)
      fail("held_write", $sformatf("write of 0x%08x not acknowledged, %s", value, where));
    else if (data === value)
      fail("held_write_own_data", $sformatf("write of 0x%08x acknowledged with its own data, %s", value, where));
    else if (data !== '0)
      fail("held_write", $sformatf("write of 0x%08x acknowledged with 0x%08x, expected 0, %s", value, data, where));
    if (acks > 1)
      fail("held_write", $sformatf("write of 0x%08x acknowledged %0d times, %s", value, acks, where));

    early = acks == 1 && ack_time < core_reset_times[$];
    lost  = acks == 1 && ack_time < core_reset_times[$] + 2.0 * core_period_ns + REPORT_CYCLES * CFG_PERIOD_NS;
    access(1'b0, ADDR_IMAGE, '0, -1, 0, 1'b0, done, readback);
    checks++;
    if (done && (early ? readback !== '0 : readback !== value && !(lost && readback === '0)))
      fail("held_write", $sformatf("IMAGE is 0x%08x after the write of 0x%08x, %s", readback, value, where));
  endtask

  // Fully writable staged registers for the random accesses, with the values
  // each can hold: model_value, and 0 as well when model_zero is set
  localparam int RANDOM_REGISTERS = 3;

  logic [11:0] random_addr [RANDOM_REGISTERS] = '{ADDR_HEIGHT, ADDR_PLANE_XY0, ADDR_PLANE_Z3};
  logic [31:0] model_value [RANDOM_REGISTERS];
  logic        model_zero  [RANDOM_REGISTERS];
  logic        random_stop = 1'b0;

  task automatic random_core_resets();
    repeat (RANDOM_RESETS) begin
      if (random_stop)
        break;
      repeat (uniform(reset_random, RANDOM_GAP_MIN, RANDOM_GAP_MAX) - 1) @(negedge clk_core);
      core_reset_pulse();
    end
    random_stop = 1'b1;
  endtask

  // Reads and writes held back to back, each access presented in the cycle
  // after the previous acknowledge. A core reset from two clk_core cycles
  // before an access is presented until its acknowledge may fall before or
  // after the access is performed, and clears every other register.
  task automatic random_accesses();
    int          serial;
    int          index;
    int          cycles;
    int          quiet;
    int          resets_seen;
    int          last_resets;
    int          in_window;
    int          final_reads;
    int          first_reset;
    int          writes;
    int          in_flight;
    logic        write;
    logic        allowed;
    logic        zero_held;
    logic [31:0] value;
    logic [31:0] data;
    realtime     presented;

    serial      = 0;
    writes      = 0;
    in_flight   = 0;
    final_reads = 0;
    resets_seen = core_reset_times.size();
    first_reset = resets_seen;
    foreach (model_value[i]) begin
      model_value[i] = '0;
      model_zero[i]  = 1'b0;
    end

    while (final_reads < RANDOM_REGISTERS) begin
      if (!random_stop) begin
        index = uniform(access_random, 0, RANDOM_REGISTERS - 1);
        write = uniform(access_random, 0, 1);
      end else begin
        index = final_reads;
        write = 1'b0;
        final_reads++;
      end
      value = 32'hC000_0000 | (index << 24) | serial;
      serial++;

      cfg_req     = 1'b1;
      cfg_we      = write;
      cfg_addr    = random_addr[index];
      cfg_wdata   = write ? value : '0;
      outstanding = 1'b1;
      presented   = $realtime;
      cycles      = 0;
      quiet       = 0;
      last_resets = core_reset_times.size();
      while (outstanding) begin
        tick();
        cycles++;
        quiet++;
        if (core_reset_times.size() != last_resets) begin
          last_resets = core_reset_times.size();
          quiet       = 0;
        end
        if (acked)
          break;
        if (quiet > ACCESS_LIMIT || cycles > HANG_LIMIT) begin
          fail("random_hang", $sformatf("no acknowledge for the %s of 0x%03x in %0d clk_cfg cycles, %0d since a reset",
                                        write ? "write" : "read", random_addr[index], cycles, quiet));
          outstanding = 1'b0;
          cfg_req     = 1'b0;
          random_stop = 1'b1;
          return;
        end
      end
      data = cfg_rdata;

      in_window = 0;
      while (resets_seen < core_reset_times.size()) begin
        if (core_reset_times[resets_seen] < presented - 2.0 * core_period_ns) begin
          foreach (model_value[i]) begin
            model_value[i] = '0;
            model_zero[i]  = 1'b0;
          end
        end else begin
          in_window++;
        end
        resets_seen++;
      end

      writes    += write;
      in_flight += in_window > 0;
      zero_held  = model_zero[index] || model_value[index] === '0;
      allowed    = data === model_value[index] || (data === '0 && (zero_held || in_window > 0));
      checks++;
      if (write && data === value)
        fail("random_own_data", $sformatf("write of 0x%08x to 0x%03x acknowledged with its own data, %0d %s",
                                          value, random_addr[index], in_window, "core resets in flight"));
      else if (!allowed)
        fail("random_resets", $sformatf("%s of 0x%03x acknowledged with 0x%08x, expected 0x%08x%s, %0d %s",
                                        write ? "write" : "read", random_addr[index], data, model_value[index],
                                        zero_held || in_window > 0 ? " or 0" : "", in_window,
                                        "core resets in flight"));

      if (!allowed) begin
        model_value[index] = write ? value : data;
        model_zero[index]  = 1'b1;
      end else if (in_window == 0) begin
        model_value[index] = write ? value : data;
        model_zero[index]  = 1'b0;
      end else if (write && data === '0) begin
        model_value[index] = value;
        model_zero[index]  = in_window > 1 || zero_held;
      end else begin
        model_value[index] = '0;
        model_zero[index]  = 1'b0;
      end
      if (in_window > 0)
        foreach (model_value[i])
          if (i != index) begin
            model_value[i] = '0;
            model_zero[i]  = 1'b0;
          end

      // The fields change in the cycle after the acknowledge.
      tick();
    end

    outstanding = 1'b0;
    cfg_req     = 1'b0;
    idle(SETTLE_CYCLES);
    $display("cfg_reset random core resets: %0d resets, %0d accesses, %0d writes, %0d with a core reset in flight",
             core_reset_times.size() - first_reset, serial, writes, in_flight);
  endtask

  // One core reset with the port idle clears the model's registers, then the
  // resets and the accesses run together.
  task automatic random_resets();
    int unsigned seed;

    seed = RANDOM_SEED;
    void'($value$plusargs("reset_seed=%d", seed));
    $display("cfg_reset random core resets: seed %0d, %0d resets every %0d to %0d clk_core cycles",
             seed, RANDOM_RESETS, RANDOM_GAP_MIN, RANDOM_GAP_MAX);
    reset_random  = seed ^ 32'h9E37_79B9;
    access_random = seed ^ 32'h7F4A_7C15;
    random_stop   = 1'b0;

    @(negedge clk_core);
    core_reset_pulse();
    idle(ACCESS_LIMIT);
    fork
      random_core_resets();
      random_accesses();
    join
  endtask

  // ---------------------------------------------------------------------------
  // Power-up with clk_core started after the port reset
  // ---------------------------------------------------------------------------

  string start_flop [4] = '{"u_sync_request.meta", "u_sync_request.q", "u_sync_answer.meta", "u_sync_answer.q"};

  // Writes performed by the port while a trial counts them
  bit core_counting = 1'b0;
  int core_writes   = 0;

  always @(posedge clk_core) begin
    if (core_counting) begin
      if ($isunknown(dut.u_cfg_port.acc_valid) || $isunknown(dut.u_cfg_port.acc_write))
        fail("core_start_unknown", $sformatf("acc_valid %b, acc_write %b at a clk_core edge",
                                             dut.u_cfg_port.acc_valid, dut.u_cfg_port.acc_write));
      else if (dut.u_cfg_port.acc_valid && dut.u_cfg_port.acc_write)
        core_writes++;
    end
  end

  // One trial: clk_core parked, the crossing's flops deposited as at
  // power-up with one core-side synchronizer flop at 1, a port reset, then
  // clk_core started offset_ps from the end of the port's wait with its reset
  // low for core_edges edges. A write of IMAGE is presented in the first
  // clk_cfg cycle after both resets and held until its acknowledge. Each
  // trial writes its own value, so that data left from the previous trial
  // is not taken for this write's own data.
  task automatic core_start_trial(input int flop, input bit rst_core_start, input int core_edges,
                                  input int offset_ps, input logic [31:0] value,
                                  output bit failed, output bit hung, output int ack_cycles);
    logic [31:0] data;
    logic [31:0] readback;
    logic        done;
    int          acks;
    int          cycles;
    int          first_failure;
    realtime     wait_end;
    string       where;

    first_failure = failures;
    where = $sformatf("clk_core started %0d ps from the end of the port's wait, %s at 1, rst_core %b, %s %0d edges",
                      offset_ps, start_flop[flop], rst_core_start, "core reset of", core_edges);

    core_hold = 1'b1;
    tick();
    if (!core_parked)
      fail("core_start", "clk_core did not stop");

    // Power-up contents. Flops that only one design of the port has keep
    // their values from the previous trial.
    dut.rst_core                        = rst_core_start;
    dut.u_cfg_port.request              = 1'b0;
    dut.u_cfg_port.answer               = 1'b0;
    dut.u_cfg_port.report               = 1'b0;
    dut.u_cfg_port.ack                  = 1'b0;
    dut.u_cfg_port.u_sync_ack.meta      = 1'b0;
    dut.u_cfg_port.u_sync_ack.q         = 1'b0;
    dut.u_cfg_port.u_sync_report.meta   = 1'b0;
    dut.u_cfg_port.u_sync_report.q      = 1'b0;
    dut.u_cfg_port.u_sync_request.meta  = flop == 0;
    dut.u_cfg_port.u_sync_request.q     = flop == 1;
    dut.u_cfg_port.u_sync_answer.meta   = flop == 2;
    dut.u_cfg_port.u_sync_answer.q      = flop == 3;
    rst_core_n  = 1'b0;
    core_writes = 0;

    // Port reset with clk_core stopped. Its wait ends seven clk_cfg cycles
    // after the first edge that samples rst_cfg_n high.
    rst_cfg_n = 1'b0;
    while (reset_edges < START_PORT_EDGES)
      tick();
    rst_cfg_n = 1'b1;
    wait_end  = $realtime + CFG_PERIOD_NS / 2.0 + QUIET_CYCLES * CFG_PERIOD_NS;

    // clk_core and its reset
    core_restart  = wait_end + offset_ps / 1000.0;
    core_counting = 1'b1;
    core_hold     = 1'b0;
    fork
      begin
        repeat (core_edges) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      do
        tick();
      while (!rst_core_n);
    join

    // Held write of IMAGE
    cfg_req     = 1'b1;
    cfg_we      = 1'b1;
    cfg_addr    = ADDR_IMAGE;
    cfg_wdata   = value;
    outstanding = 1'b1;
    acks        = 0;
    data        = 'x;
    cycles      = 0;
    while (outstanding && cycles < ACCESS_LIMIT) begin
      tick();
      cycles++;
      if (acked) begin
        acks++;
        data        = cfg_rdata;
        outstanding = 1'b0;
        cfg_req     = 1'b0;
      end
    end
    ack_cycles = cycles;
    hung       = outstanding;
    if (outstanding) begin
      fail("core_start_hang", $sformatf("write of 0x%08x to IMAGE not acknowledged within %0d clk_cfg cycles, %s",
                                        value, ACCESS_LIMIT, where));
      outstanding = 1'b0;
      cfg_req     = 1'b0;
    end
    repeat (START_SETTLE) begin
      tick();
      acks += acked;
    end

    checks++;
    if (acks > 0 && data === value)
      fail("core_start_own_data", $sformatf("write of 0x%08x to IMAGE acknowledged with its own data, %s",
                                            value, where));
    else if (acks > 0 && data !== '0)
      fail("core_start", $sformatf("write of 0x%08x to IMAGE acknowledged with 0x%08x, expected 0, %s",
                                   value, data, where));
    if (acks > 1)
      fail("core_start", $sformatf("write of 0x%08x to IMAGE acknowledged %0d times, %s", value, acks, where));

    // Read-back, then any late performance
    access(1'b0, ADDR_IMAGE, '0, -1, 0, 1'b0, done, readback);
    checks++;
    if (done && readback !== value)
      fail("core_start", $sformatf("IMAGE is 0x%08x after the write of 0x%08x, %s", readback, value, where));
    idle(START_SETTLE);
    core_counting = 1'b0;
    checks++;
    if (core_writes > 1)
      fail("core_start_twice", $sformatf("write of 0x%08x to IMAGE performed %0d times, %s",
                                         value, core_writes, where));
    else if (core_writes == 0 && acks > 0)
      fail("core_start", $sformatf("write of 0x%08x to IMAGE acknowledged and not performed, %s", value, where));

    failed = failures != first_failure;
  endtask

  // Every combination of the flop at 1, the power-up level of the registered
  // core reset, the reset's length and the start of clk_core. With rst_core
  // at 1 the reset acts at the first clk_core edge, so that a 1 in the second
  // flop of a synchronizer meets it as well as one in the first. A port that
  // hangs on every trial would hold the run for milliseconds, so the sweep
  // stops after START_HANGS trials without an acknowledge.
  task automatic core_start_sweep();
    bit failed;
    bit hung;
    int hangs;
    int ack_cycles;
    int trials;
    int failed_trials;
    int group_failed;
    int first_failed;
    int last_failed;
    int ack_min;
    int ack_max;

    trials        = 0;
    failed_trials = 0;
    hangs         = 0;
    ack_min       = ACCESS_LIMIT;
    ack_max       = 0;
    for (int flop = 0; flop < 4 && hangs < START_HANGS; flop++)
      for (int rst_core_start = 0; rst_core_start < 2 && hangs < START_HANGS; rst_core_start++)
        for (int core_edges = 1; core_edges <= START_CORE_EDGES && hangs < START_HANGS; core_edges++) begin
          group_failed = 0;
          for (int offset = -START_BEFORE_PS; offset <= START_AFTER_PS && hangs < START_HANGS;
               offset += START_STEP_PS) begin
            core_start_trial(flop, rst_core_start, core_edges, offset, START_VALUE + trials * 32'h0001_0001,
                             failed, hung, ack_cycles);
            trials++;
            hangs += hung;
            if (failed) begin
              if (group_failed == 0)
                first_failed = offset;
              last_failed = offset;
              group_failed++;
            end else begin
              ack_min = ack_cycles < ack_min ? ack_cycles : ack_min;
              ack_max = ack_cycles > ack_max ? ack_cycles : ack_max;
            end
          end
          failed_trials += group_failed;
          if (group_failed > 0)
            $display("cfg_reset core start: %s at 1, rst_core %0d, core reset of %0d edges: %0d %s %0d and %0d ps",
                     start_flop[flop], rst_core_start, core_edges, group_failed, "trials failed between",
                     first_failed, last_failed);
        end
    if (hangs >= START_HANGS)
      fail("core_start_stopped", $sformatf("sweep stopped after %0d trials, %0d of them without an acknowledge",
                                           trials, hangs));
    if (failed_trials < trials)
      $display("cfg_reset core start: %0d trials, %0d failed, acknowledge %0d to %0d clk_cfg cycles after the write",
               trials, failed_trials, ack_min, ack_max);
    else
      $display("cfg_reset core start: %0d trials, %0d failed", trials, failed_trials);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [31:0] cluster     = '0;
  int          sweep_point = 0;

  // Staged registers and the values the port reset must leave in them
  logic [11:0] kept_addr  [7] = '{ADDR_IMAGE, ADDR_DISPARITY, ADDR_HEIGHT, ADDR_CLUSTER, ADDR_CELL,
                                   ADDR_FB1, ADDR_PLANE_Z3};
  logic [31:0] kept_value [7] = '{IMAGE_VALUE, DISPARITY_VALUE, 32'hFF38_0BB8, 32'h0000_0010, 32'h0000_0003,
                                   32'h0012_3456, 32'hF830_4000};

  // A write of CLUSTER cut by a port reset, then reads of IMAGE and CLUSTER
  // presented in the first cycle after the reset. IMAGE holds another value
  // than the cut access would return, so a stale acknowledge shows as wrong
  // read data.
  task automatic cut_write(input int reset_at, input int reset_cycles);
    logic        done;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] previous;

    previous = cluster;
    value    = 32'h0004_0000 | (sweep_point << 4) | reset_cycles;
    sweep_point++;

    access(1'b1, ADDR_CLUSTER, value, reset_at, reset_cycles, 1'b0, done, data);
    if (done) begin
      expect_equal("cut_write", "read data with the write's acknowledge", data, previous);
      cluster = value;
    end

    read_check("cut_write", ADDR_IMAGE, IMAGE_VALUE);
    read(ADDR_CLUSTER, data);
    checks++;
    if (done && data !== value)
      fail("cut_write", $sformatf("CLUSTER is 0x%08x after an acknowledged write of 0x%08x", data, value));
    else if (!done && data !== previous && data !== value)
      fail("cut_write", $sformatf("CLUSTER is 0x%08x after a cut write of 0x%08x over 0x%08x",
                                  data, value, previous));
    cluster = data;
  endtask

  // A read of ID that the master holds through the port reset gets one
  // acknowledge with its own data.
  task automatic held_read(input int reset_at, input int reset_cycles);
    logic        done;
    logic [31:0] data;

    access(1'b0, ADDR_ID, '0, reset_at, reset_cycles, 1'b1, done, data);
    checks++;
    if (!done)
      fail("held_read", "the held read of ID was not acknowledged");
    else
      expect_equal("held_read", "read of ID held through the port reset", data, ID_VALUE);
    read_check("held_read", ADDR_IMAGE, IMAGE_VALUE);
  endtask

  // The port reset scenarios alone, or every scenario
  string scenarios = "all";

  initial begin
    int wait_cycles;

    void'($value$plusargs("scenarios=%s", scenarios));
    if (scenarios != "all" && scenarios != "port") begin
      $display("FAIL  cfg_reset scenarios %s unknown (+scenarios=all|port)", scenarios);
      $fatal(1, "cfg_reset: unknown scenarios");
    end

    // Core reset ended before clk_cfg starts, then the port reset
    power_up_state();
    scenario_begin();
    #(CORE_RESET_NS);
    rst_core_n = 1'b0;
    repeat (CORE_RESET_EDGES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;

    // cfg_ack is not valid before the port reset, so it goes unwatched.
    repeat (EARLY_CFG_EDGES) @(negedge clk_cfg);
    port_reset(PORT_RESET_EDGES);
    idle(2 * QUIET_CYCLES);
    read_check("power_up", ADDR_STATUS, 32'h0);
    for (int address = ADDR_IMAGE; address <= ADDR_CELL; address++)
      read_check("power_up", address, 32'h0);
    for (int camera = 0; camera < 4; camera++)
      for (int offset = 0; offset < 5; offset++)
        read_check("power_up", ADDR_CAMERA + 8 * camera + offset, 32'h0);
    scenario_end($sformatf("no access from power-up state %s", power_up));

    // Reset of both domains
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    repeat (RESET_CYCLES) tick();
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    powered_up = 1'b1;

    scenario_begin();
    read_check("reads", ADDR_ID, ID_VALUE);
    read_check("reads", ADDR_STATUS, 32'h0);
    read_check("reads", ADDR_IMAGE, 32'h0);
    scenario_end("reads after both resets");

    wait_cycles = 0;
    while (s_axis_tready !== 1'b1 && wait_cycles < CLEAR_LIMIT) begin
      @(posedge clk_core);
      wait_cycles++;
    end
    if (s_axis_tready !== 1'b1)
      fail("clear", $sformatf("s_axis_tready still low %0d core cycles after the reset", CLEAR_LIMIT));

    // Beats before the first commit are dropped and counted while the port
    // is held in reset.
    scenario_begin();
    fork
      port_reset(12);
      begin
        repeat (2) @(negedge clk_cfg);
        repeat (5) send_beat(1'b0, 1'b0);
      end
    join
    read_check("dropped", ADDR_DROPPED, 32'd5);
    scenario_end("core counts beats during a port reset");

    // Settings and status across a port reset with the port idle
    scenario_begin();
    foreach (kept_addr[i])
      write(kept_addr[i], kept_value[i]);
    write(ADDR_COMMIT, 32'h1);
    read_check("kept", ADDR_STATUS, 32'h1);
    port_reset(6);
    idle(2 * QUIET_CYCLES);
    foreach (kept_addr[i])
      read_check("kept", kept_addr[i], kept_value[i]);
    read_check("kept", ADDR_STATUS, 32'h1);
    read_check("kept", ADDR_DROPPED, 32'd5);
    read_check("kept", ADDR_ID, ID_VALUE);
    cluster = kept_value[3];
    scenario_end("registers kept through a port reset");

    // A request presented and withdrawn while rst_cfg_n is low never crosses.
    scenario_begin();
    rst_cfg_n = 1'b0;
    while (reset_edges < 2)
      tick();
    cfg_req     = 1'b1;
    cfg_we      = 1'b1;
    cfg_addr    = ADDR_CLUSTER;
    cfg_wdata   = 32'h0007_FFFF;
    outstanding = 1'b1;
    while (reset_edges < 10)
      tick();
    cfg_req     = 1'b0;
    outstanding = 1'b0;
    while (reset_edges < 12)
      tick();
    rst_cfg_n = 1'b1;
    idle(3 * QUIET_CYCLES);
    read_check("in_reset", ADDR_CLUSTER, cluster);
    scenario_end("request during a port reset not performed");

    // Port reset at every cycle of an access, before and after the acknowledge
    scenario_begin();
    for (int reset_cycles = 1; reset_cycles <= 3; reset_cycles += 2)
      for (int reset_at = 0; reset_at < 10; reset_at++)
        cut_write(reset_at, reset_cycles);
    scenario_end("write cut by a port reset at each cycle of the access");

    scenario_begin();
    for (int reset_cycles = 1; reset_cycles <= 3; reset_cycles += 2)
      for (int reset_at = 0; reset_at < 10; reset_at++)
        held_read(reset_at, reset_cycles);
    scenario_end("read held through a port reset at each cycle of the access");

    // A frame runs and its trailer leaves while the port is held in reset.
    scenario_begin();
    rst_cfg_n = 1'b0;
    fork
      send_beat(1'b1, 1'b1);
      while (reset_edges < 2) tick();
    join
    while (trailer_beats < 4 && reset_edges < DRAIN_LIMIT * core_period_ns / CFG_PERIOD_NS + 2)
      tick();
    tick();
    rst_cfg_n = 1'b1;
    checks++;
    if (trailer_beats != 4)
      fail("frame", $sformatf("%0d trailer beats within %0d core cycles, expected 4", trailer_beats, DRAIN_LIMIT));
    else begin
      expect_equal("frame", "trailer beat 0 bits 26:16", {5'd0, trailer[0][26:16]}, 32'h0);
      expect_equal("frame", "trailer beat 1 lines", {20'd0, trailer[1][27:16]}, 32'd1);
      expect_equal("frame", "trailer beat 2 pixels", {8'd0, trailer[2][23:0]}, 32'd4);
    end
    read_check("frame", ADDR_FRAMES, 32'd1);
    read_check("frame", ADDR_LAST, 32'h0);
    read_check("frame", ADDR_IMAGE, IMAGE_VALUE);
    scenario_end("frame completed during a port reset");

    if (scenarios == "all") begin
      scenario_begin();
      for (int phase = 0; phase < PHASES; phase++)
        for (int gap = GAP_MIN; gap <= GAP_MAX; gap++)
          held_write(phase, gap);
      scenario_end("two core resets around a held write");

      scenario_begin();
      random_resets();
      scenario_end("random core resets during back-to-back accesses");

      scenario_begin();
      core_start_sweep();
      scenario_end("power-up with clk_core started after the port reset");
    end

    idle(4);
    foreach (reported[name])
      if (reported[name] > REPORT_LIMIT)
        $display("FAIL  cfg_reset %s: %0d more not printed", name, reported[name] - REPORT_LIMIT);
    if (failures == 0) begin
      $display("PASS  cfg_reset %0d checks in %0d clk_cfg cycles, clk_core period %0.3f ns",
               checks, cfg_cycles, core_period_ns);
    end else begin
      $display("FAIL  cfg_reset %0d of %0d checks in %0d clk_cfg cycles, clk_core period %0.3f ns",
               failures, checks, cfg_cycles, core_period_ns);
      $error("cfg_reset: %0d failures", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("FAIL  cfg_reset watchdog at %0.3f ns", $realtime);
    $fatal(1, "cfg_reset: watchdog");
  end

endmodule
