// =============================================================================
// pcl_scan_tb.sv
// Shift of every scan chain against traced vectors
// =============================================================================

`timescale 1ns/1ps

module pcl_scan_tb;

  localparam int CHAINS     = 9;
  localparam int MAX_CYCLES = 65536;

  // ---------------------------------------------------------------------------
  // Design in shift mode
  // ---------------------------------------------------------------------------

  logic              clock   = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        s_axis_tready;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  // Both clocks run together at the shift period, since no chain crosses
  // from one to the other.
  pcl dut (
    .clk_core      (clock),
    .clk_cfg       (clock),
    .rst_core_n    (1'b1),
    .rst_cfg_n     (1'b1),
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
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] expected [MAX_CYCLES];
  string             folder;
  int                cycles;
  int                checked    [CHAINS];
  int                mismatches [CHAINS];
  int                failed;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("FAIL  scan_shift needs +vectors=FOLDER");
      $fatal(1);
    end
    for (int cycle = 0; cycle < MAX_CYCLES; cycle++)
      stimulus[cycle] = 'z;
    $readmemb({folder, "/scan_in.mem"}, stimulus);
    $readmemb({folder, "/scan_out.mem"}, expected);
    cycles = 0;
    while (cycles < MAX_CYCLES && !$isunknown(stimulus[cycles]))
      cycles++;
    if (cycles == 0) begin
      $display("FAIL  scan_shift read no vectors from %s", folder);
      $fatal(1);
    end

    // Settle the clock gates' latches with the clock low.
    #10;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #4 clock = 1'b1;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (expected[cycle][chain] !== 1'bx) begin
          checked[chain]++;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            if (mismatches[chain] < 4)
              $display("      chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected[cycle][chain]);
            mismatches[chain]++;
          end
        end
      end
      #1 clock = 1'b0;
      #1;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("      chain %0d: %0d bits checked, %0d wrong", chain, checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] == 0)
        failed++;
    end
    if (failed == 0)
      $display("PASS  scan_shift %0d chains shifted for %0d cycles, every bit as expected", CHAINS, cycles);
    else
      $error("scan_shift: %0d of %0d chains shifted wrongly", failed, CHAINS);
    $finish;
  end

endmodule
