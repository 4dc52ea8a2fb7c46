// =============================================================================
// pcl_point_fifo.sv
// Point queue of one lane, with credits
// =============================================================================

module pcl_point_fifo
  import pcl_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       in_valid,
  input  logic       in_kept,
  input  point_t     in_point,

  output logic       out_valid,
  output point_t     out_point,
  input  logic       out_ready,

  output logic [1:0] credit_return,
  output logic       empty
);

  localparam int DEPTH       = 32;
  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic                   push;
  logic                   pop;
  logic                   drop;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH:0]   count;

  assign push = in_valid & in_kept;
  assign drop = in_valid & ~in_kept;
  assign pop  = out_valid & out_ready;

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  logic unit_enable;
  logic unit_clk;

  pcl_clock_gate u_cg_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ---------------------------------------------------------------------------
  // Pointers and credits
  // ---------------------------------------------------------------------------

  // Credits come back a cycle after the pop or drop, to keep the wide lookup
  // of the buffer off the input's credit counters.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      write_index   <= '0;
      read_index    <= '0;
      count         <= '0;
      credit_return <= '0;
    end else begin
      write_index   <= write_index + INDEX_WIDTH'(push);
      read_index    <= read_index + INDEX_WIDTH'(pop);
      count         <= count + (INDEX_WIDTH + 1)'(push) - (INDEX_WIDTH + 1)'(pop);
      credit_return <= 2'(pop) + 2'(drop);
    end
  end

  assign empty     = (count == '0);
  assign out_valid = ~empty;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  point_t [DEPTH-1:0] entries;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic   clk_entry;
    point_t point;

    pcl_clock_gate u_cg_entry (
      .clk         (unit_clk),
      .enable      (push & (write_index == INDEX_WIDTH'(entry))),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      point <= in_point;
    end

    assign entries[entry] = point;
  end

  assign out_point = entries[read_index];

  // ---------------------------------------------------------------------------
  // Unit clock enable
  // ---------------------------------------------------------------------------

  // A credit return needs one more edge to fall back to zero.
  assign unit_enable = rst | in_valid | out_valid | (|credit_return);

endmodule
