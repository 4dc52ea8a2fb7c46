// =============================================================================
// pcl_grid_bank.sv
// Wrapper of one 256x128 grid bank macro and the gate of its clock
// =============================================================================

module pcl_grid_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The macro's clock runs only on edges that access it: ce is the request
  // register of the grid port, so the gate's enable comes from a register one
  // stage earlier. The Liberty charges 1.345 pJ on every clock edge whatever
  // ce does; with the clock stopped the macro draws its leakage alone. rd_out
  // changes only on a rising clock edge (the Liberty's only arc to it), so it
  // holds the last read while the clock is stopped.
  logic ram_clk;

  pcl_clock_gate u_cg_clock (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
