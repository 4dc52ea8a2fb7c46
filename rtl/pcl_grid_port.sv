// =============================================================================
// pcl_grid_port.sv
// Grid bank access for clear, buffer and labeler
// =============================================================================

module pcl_grid_port
  import pcl_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // ownership and clear
  input  logic [1:0]                 owner,
  input  logic                       clear_start,
  output logic                       clear_done,

  // write-back buffer
  input  logic [BANKS-1:0]           gr_valid,
  input  logic [BANKS-1:0]           gr_write,
  input  logic [BANKS-1:0][7:0]      gr_addr,
  input  logic [BANKS-1:0][127:0]    gr_wdata,
  output logic [BANKS-1:0]           gr_rvalid,
  output logic [BANKS-1:0][127:0]    gr_rdata,

  // labeler
  input  logic [BANKS-1:0]           lb_valid,
  input  logic [BANKS-1:0]           lb_write,
  input  logic [BANKS-1:0][7:0]      lb_addr,
  input  logic [BANKS-1:0][127:0]    lb_wdata,
  output logic [BANKS-1:0]           lb_rvalid,
  output logic [BANKS-1:0][127:0]    lb_rdata,

  // banks
  output logic [BANKS-1:0]           bank_ce,
  output logic [BANKS-1:0]           bank_we,
  output logic [BANKS-1:0][7:0]      bank_addr,
  output logic [BANKS-1:0][127:0]    bank_wdata,
  input  logic [BANKS-1:0][127:0]    bank_rdata
);

  localparam logic [1:0] OWNER_CLEAR   = 2'd0;
  localparam logic [1:0] OWNER_BUFFER  = 2'd1;
  localparam logic [1:0] OWNER_LABELER = 2'd2;

  // ===========================================================================
  // Unit clock
  // ===========================================================================

  logic unit_enable;
  logic unit_clk;

  pcl_clock_gate u_cg_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ===========================================================================
  // Clear after reset
  // ===========================================================================

  logic       clearing;
  logic [7:0] clear_addr;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      clearing   <= 1'b0;
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= clearing && clear_addr == 8'hFF;
      if (clear_start) begin
        clearing   <= 1'b1;
        clear_addr <= '0;
      end else if (clearing) begin
        clearing   <= clear_addr != 8'hFF;
        clear_addr <= clear_addr + 8'd1;
      end
    end
  end

  // ===========================================================================
  // Bank pipelines
  // ===========================================================================

  logic [BANKS-1:0] bank_active;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic         select_valid;
    logic         select_write;
    logic [7:0]   select_addr;
    logic [127:0] select_wdata;
    logic         select_labeler;
    logic         request_valid;
    logic         request_write;
    logic [7:0]   request_addr;
    logic [127:0] request_wdata;
    logic         request_read;
    logic         request_read_labeler;
    logic         macro_read;
    logic         macro_read_labeler;
    logic         return_valid;
    logic         return_labeler;
    logic [127:0] return_data;
    logic         clk_request;
    logic         clk_return;

    // Request of the owner
    always_comb begin
      select_valid   = 1'b0;
      select_write   = 1'b0;
      select_addr    = '0;
      select_wdata   = '0;
      select_labeler = 1'b0;
      case (owner)
        OWNER_CLEAR: begin
          select_valid = clearing;
          select_write = 1'b1;
          select_addr  = clear_addr;
        end
        OWNER_BUFFER: begin
          select_valid = gr_valid[b];
          select_write = gr_write[b];
          select_addr  = gr_addr[b];
          select_wdata = gr_wdata[b];
        end
        OWNER_LABELER: begin
          select_valid   = lb_valid[b];
          select_write   = lb_write[b];
          select_addr    = lb_addr[b];
          select_wdata   = lb_wdata[b];
          select_labeler = 1'b1;
        end
        default: begin
          select_valid = 1'b0;
        end
      endcase
    end

    // Request register before the macro
    pcl_clock_gate u_cg_request (
      .clk         (unit_clk),
      .enable      (select_valid),
      .test_enable (scan_en),
      .gated_clk   (clk_request)
    );

    always_ff @(posedge clk_request) begin
      request_write <= select_write;
      request_addr  <= select_addr;
      request_wdata <= select_wdata;
    end

    always_ff @(posedge unit_clk) begin
      if (rst) begin
        request_valid        <= 1'b0;
        request_read         <= 1'b0;
        request_read_labeler <= 1'b0;
        macro_read           <= 1'b0;
        macro_read_labeler   <= 1'b0;
        return_valid         <= 1'b0;
        return_labeler       <= 1'b0;
      end else begin
        request_valid        <= select_valid;
        request_read         <= select_valid && !select_write;
        request_read_labeler <= select_valid && !select_write && select_labeler;
        macro_read           <= request_read;
        macro_read_labeler   <= request_read_labeler;
        return_valid         <= macro_read;
        return_labeler       <= macro_read_labeler;
      end
    end

    assign bank_active[b] = request_valid || macro_read || return_valid;

    assign bank_ce[b]    = request_valid;
    assign bank_we[b]    = request_write;
    assign bank_addr[b]  = request_addr;
    assign bank_wdata[b] = request_wdata;

    // Read data register after the macro
    pcl_clock_gate u_cg_return (
      .clk         (unit_clk),
      .enable      (macro_read),
      .test_enable (scan_en),
      .gated_clk   (clk_return)
    );

    always_ff @(posedge clk_return) begin
      return_data <= bank_rdata[b];
    end

    // Read data goes back to whoever asked for it
    assign gr_rvalid[b] = return_valid && !return_labeler;
    assign lb_rvalid[b] = return_valid && return_labeler;
    assign gr_rdata[b]  = return_data;
    assign lb_rdata[b]  = return_data;
  end

  // ===========================================================================
  // Unit clock enable
  // ===========================================================================

  // A labeler flag is set only with a read, so it is low whenever the valid
  // of its stage is low.
  assign unit_enable = rst
                     || clear_start
                     || clearing
                     || clear_done
                     || (|gr_valid)
                     || (|lb_valid)
                     || (|bank_active);

endmodule
