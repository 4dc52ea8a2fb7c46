// =============================================================================
// cfg_port_core_start_bad.sv
// Register port whose core reset report ends on the reset wait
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

  // Request flop
  assign capture = cfg_req && !request && !ack_seen && !report_seen && answer && quiet;
  assign accept  = request && ack_seen && !report_seen;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      request <= 1'b0;
    end else if (capture) begin
      request <= 1'b1;
    end else if (ack_seen || report_seen) begin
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
  // High while this side is out of reset, has waited out the quiet time and
  // sees no core reset report; its fall answers a report. It falls in the
  // same cycle as a request that the report clears, and it is low from the
  // port reset until the quiet time has passed, so that either reset starts
  // the exchange with the core again.
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      answer <= 1'b0;
    end else begin
      answer <= quiet && !report_seen;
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
  // A report that has just fallen may not yet have been seen low on the
  // clk_cfg side, so the report keeps its level through a core reset and a
  // reset raises it only while the answer or the request is seen high. Both
  // low means the clk_cfg side is answering an earlier report or is in its
  // own reset, and holds nothing to abandon. The pending mark repeats that
  // decision after the reset, since a clk_core that starts with its reset
  // meets the synchronizers' power-up contents at the reset's own edge.
  logic pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      report  <= report || answer_seen || request_seen;
      pending <= 1'b1;
    end else begin
      report <= report ? answer_seen || request_seen : pending && answer_seen;
      if (report || (!answer_seen && !request_seen))
        pending <= 1'b0;
    end
  end

  // Access on the rising request
  assign acc_valid = request_seen && answer_seen && !ack && !report && !pending && !rst;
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
