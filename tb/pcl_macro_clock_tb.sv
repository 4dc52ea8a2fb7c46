// =============================================================================
// pcl_macro_clock_tb.sv
// Macro clock pulses against the accesses requested
// =============================================================================

`timescale 1ns/1ps

module pcl_macro_clock_tb;

  pcl_tb bench ();

  localparam int BANKS = 4;
  localparam int PORTS = 3 * BANKS;

  wire core_running = bench.started && bench.rst_core_n && bench.core_low == 2'b11 && !bench.dut.rst_core;
  wire functional   = bench.dut.scan_en === 1'b0;

  // ===========================================================================
  // Requests and pin pulses
  // ===========================================================================

  // Ports 0 to 3 are the grid banks, then each record bank gives its read and
  // its write port. A request is taken from the requester's own register or
  // output, not from the gate, so a gate that drops or adds an edge shows.
  wire [PORTS-1:0] requested;
  string           port_name [PORTS];
  int              cycle_pulses [PORTS];

  for (genvar b = 0; b < BANKS; b++) begin : g_grid
    assign requested[b] = bench.dut.u_grid_port.g_bank[b].request_valid;

    initial port_name[b] = $sformatf("g_grid[%0d] clk", b);

    always @(posedge bench.dut.g_grid[b].u_grid_bank.u_ram.clk)
      cycle_pulses[b]++;
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_record
    assign requested[BANKS + 2 * k]     = bench.dut.u_record.rb_read_enable;
    assign requested[BANKS + 2 * k + 1] = bench.dut.u_record.rb_write_enable;

    initial begin
      port_name[BANKS + 2 * k]     = $sformatf("g_record[%0d] rclk", k);
      port_name[BANKS + 2 * k + 1] = $sformatf("g_record[%0d] wclk", k);
    end

    always @(posedge bench.dut.g_record[k].u_record_bank.u_regfile.rclk)
      cycle_pulses[BANKS + 2 * k]++;

    always @(posedge bench.dut.g_record[k].u_record_bank.u_regfile.wclk)
      cycle_pulses[BANKS + 2 * k + 1]++;
  end

  // ===========================================================================
  // Check per clk_core edge
  // ===========================================================================

  // The request is sampled at the rising edge, before the edge updates it, and
  // compared at the falling edge with the pulses seen since the last one.
  logic             edge_checked = 1'b0;
  logic [PORTS-1:0] edge_request;
  longint           edges  [PORTS];
  longint           pulses [PORTS];
  longint           extra  [PORTS];
  longint           lost   [PORTS];

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      edges[port]        = 0;
      pulses[port]       = 0;
      extra[port]        = 0;
      lost[port]         = 0;
      cycle_pulses[port] = 0;
    end
  end

  always @(posedge bench.clk_core) begin
    edge_checked = core_running && functional;
    edge_request = requested;
  end

  always @(negedge bench.clk_core) begin
    for (int port = 0; port < PORTS; port++) begin
      if (edge_checked) begin
        edges[port]++;
        pulses[port] += cycle_pulses[port];
        if ($isunknown(edge_request[port])) begin
          bench.mismatch($sformatf("%s has an unknown request", port_name[port]));
        end else if (!edge_request[port] && cycle_pulses[port] > 0) begin
          extra[port] += cycle_pulses[port];
          bench.mismatch($sformatf("%s pulsed on an edge without an access", port_name[port]));
        end else if (edge_request[port] && cycle_pulses[port] > 1) begin
          extra[port] += cycle_pulses[port] - 1;
          bench.mismatch($sformatf("%s pulsed %0d times for one access", port_name[port], cycle_pulses[port]));
        end else if (edge_request[port] && cycle_pulses[port] == 0) begin
          lost[port]++;
          bench.mismatch($sformatf("%s lost an access", port_name[port]));
        end
      end
      cycle_pulses[port] = 0;
    end
  end

  // ===========================================================================
  // Summary
  // ===========================================================================

  final begin
    for (int port = 0; port < PORTS; port++) begin
      $display("macro clock %s: %0d pulses of %0d edges (%0.1f%%), %0d extra, %0d lost",
               port_name[port], pulses[port], edges[port],
               edges[port] == 0 ? 0.0 : 100.0 * real'(pulses[port]) / real'(edges[port]),
               extra[port], lost[port]);
    end
  end

endmodule
