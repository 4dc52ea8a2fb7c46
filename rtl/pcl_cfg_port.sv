// =============================================================================
// pcl_cfg_port.sv
// Register port crossing from clk_cfg to clk_core
// =============================================================================

module pcl_cfg_port (
  // register port side
  input  logic        clk_cfg,
  input  logic        rst_cfg,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // core side
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  // ===========================================================================
  // Register port side
  // ===========================================================================

  logic        request;
  logic        answer;
  logic        ack_seen;
  logic        report_seen;
  logic [2:0]  quiet_count;
  logic        quiet;
  logic        capture;
  logic        accept;
  logic        held_we;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] read_data;
  logic        ack;
  logic        report;

  // Returning levels
  pcl_sync #(.WIDTH(1)) u_sync_ack (
    .clk (clk_cfg),
    .d   (ack),
    .q   (ack_seen)
  );

  pcl_sync #(.WIDTH(1)) u_sync_report (
    .clk (clk_cfg),
    .d   (report),
    .q   (report_seen)
  );

  // Quiet time after a port reset
  // A request cleared by the reset may already be on its way to the core,
  // whose acknowledge can then rise after the reset has ended. The port waits
  // until the acknowledge has been seen low on seven cycles in a row, which
  // covers that round trip with margin while clk_core is faster than clk_cfg.
  assign quiet = &quiet_count;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= ack_seen ? 3'd0 : quiet_count + 3'd1;
    end
  end

  // Acknowledge seen in two cycles in a row
  // The core's first clk_core edge after power-up comes before its registered
  // reset acts and can raise the acknowledge from power-up contents for one
  // clk_core cycle. A pulse that short is seen in one clk_cfg cycle at most,
  // while a real acknowledge stays high until the request falls.
  logic ack_held;

  always_ff @(posedge clk_cfg) begin
    ack_held <= ack_seen;
  end

  // Request flop
  assign capture = cfg_req && !request && !ack_seen && !report_seen && quiet;
  assign accept  = request && ack_seen && ack_held && !report_seen;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      request <= 1'b0;
    end else if (capture) begin
      request <= 1'b1;
    end else if ((ack_seen && ack_held) || report_seen) begin
      request <= 1'b0;
    end
  end

  // Acknowledge pulse
  // The registered reset masks the pulse too, so that cfg_ack is low from
  // the first edge that samples rst_cfg_n low.
  logic ack_pulse;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      ack_pulse <= 1'b0;
    end else begin
      ack_pulse <= accept;
    end
  end

  assign cfg_ack = ack_pulse && !rst_cfg;

  // Answer level
  // The answer repeats the report as this side sees it: it rises once this
  // side has seen the report, in the cycle in which the report clears the
  // request, and falls once it has seen the report fall. It is held low from
  // the port reset to the end of the quiet time, by when the report's
  // synchronizer holds only samples taken after the core could have seen the
  // low answer, so no sample from before the reset answers a later report.
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg || !quiet) begin
      answer <= 1'b0;
    end else begin
      answer <= report_seen;
    end
  end

  // Held request
  logic clk_held;

  pcl_clock_gate u_cg_held (
    .clk         (clk_cfg),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (clk_held)
  );

  always_ff @(posedge clk_held) begin
    held_we    <= cfg_we;
    held_addr  <= cfg_addr;
    held_wdata <= cfg_wdata;
  end

  // Read data
  logic clk_rdata;

  pcl_clock_gate u_cg_rdata (
    .clk         (clk_cfg),
    .enable      (accept || rst_cfg),
    .test_enable (scan_en),
    .gated_clk   (clk_rdata)
  );

  always_ff @(posedge clk_rdata) begin
    if (rst_cfg) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_data;
    end
  end

  // ===========================================================================
  // Core side
  // ===========================================================================

  logic request_seen;
  logic answer_seen;

  pcl_sync #(.WIDTH(1)) u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  pcl_sync #(.WIDTH(1)) u_sync_answer (
    .clk (clk),
    .d   (answer),
    .q   (answer_seen)
  );

  // Reset report
  // Every core reset owes the clk_cfg side a report: the report rises, the
  // answer rises once that side has seen it and cleared its request, the
  // report falls, and the answer falls once that side has seen it fall.
  // After the reset the report only moves when the answer seen agrees with
  // it, so a rising answer is always the answer to the report that is up.
  // The reset clears the report and the exchange waits 31 cycles after it,
  // long enough for any answer to a report that the reset cut short, and
  // the synchronizers' power-up contents, to have passed. No access is
  // performed while a report is owed or up.
  logic       owed;
  logic [4:0] settle;
  logic       settled;

  assign settled = !rst && settle == 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= 5'd31;
      owed   <= 1'b1;
    end else begin
      if (settle != 5'd0)
        settle <= settle - 5'd1;
      if (settled && !report && !answer_seen)
        owed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      report <= 1'b0;
    else if (settled)
      report <= (owed && !answer_seen) || (report && !(answer_seen && !request_seen));
  end

  // Access on the rising request
  assign acc_valid = settled && request_seen && !answer_seen && !ack && !report && !owed;
  assign acc_write = held_we;
  assign acc_addr  = held_addr;
  assign acc_wdata = held_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else if (acc_valid) begin
      ack <= 1'b1;
    end else if (!request_seen) begin
      ack <= 1'b0;
    end
  end

  // Read data, held while the acknowledge crosses
  logic clk_read;

  pcl_clock_gate u_cg_read (
    .clk         (clk),
    .enable      (acc_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  always_ff @(posedge clk_read) begin
    read_data <= acc_rdata;
  end

endmodule
