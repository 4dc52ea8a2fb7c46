// =============================================================================
// pcl.sv
// Point clusterer top level
// =============================================================================

module pcl #(
  parameter int LANES = 2
) (
  // clocks and resets
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  // matcher input
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tid,

  // descriptor output
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  // register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // scan
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  import pcl_pkg::*;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic rst_core;
  logic rst_cfg;

  always_ff @(posedge clk_core) begin
    rst_core <= !rst_core_n;
  end

  always_ff @(posedge clk_cfg) begin
    rst_cfg <= !rst_cfg_n;
  end

  // ===========================================================================
  // Register port and register file
  // ===========================================================================

  logic        acc_valid;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic        configured;
  settings_t   settings;
  camera_t     cameras [4];
  logic        dropped_beat;
  logic        trailer_done;
  logic [6:0]  trailer_clusters;
  logic [2:0]  trailer_flags;

  pcl_cfg_port u_cfg_port (
    .clk_cfg   (clk_cfg),
    .rst_cfg   (rst_cfg),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .clk       (clk_core),
    .rst       (rst_core),
    .scan_en   (scan_en),
    .acc_valid (acc_valid),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_rdata (acc_rdata)
  );

  pcl_regs u_regs (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .acc_valid        (acc_valid),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_rdata        (acc_rdata),
    .dropped_beat     (dropped_beat),
    .trailer_done     (trailer_done),
    .trailer_clusters (trailer_clusters),
    .trailer_flags    (trailer_flags),
    .configured       (configured),
    .settings         (settings),
    .cameras          (cameras)
  );

  // ===========================================================================
  // Input stream
  // ===========================================================================

  logic                  accept_enable;
  frame_cfg_t            frame_cfg;
  logic [LANES-1:0]      slot_valid;
  pixel_t [LANES-1:0]    slot_pixel;
  logic [LANES-1:0][1:0] credit_return;
  logic                  frame_start;
  logic                  frame_end;
  logic                  frame_truncated;
  logic                  line_error;
  logic [11:0]           lines;
  logic [23:0]           pixels;
  logic [23:0]           beats_past_width;
  logic                  input_busy;

  pcl_axis_in #(.LANES(LANES)) u_axis_in (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tid       (s_axis_tid),
    .accept_enable    (accept_enable),
    .configured       (configured),
    .settings         (settings),
    .cameras          (cameras),
    .frame_cfg        (frame_cfg),
    .slot_valid       (slot_valid),
    .slot_pixel       (slot_pixel),
    .credit_return    (credit_return),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .frame_truncated  (frame_truncated),
    .line_error       (line_error),
    .lines            (lines),
    .pixels           (pixels),
    .beats_past_width (beats_past_width),
    .dropped_beat     (dropped_beat),
    .busy             (input_busy)
  );

  // ===========================================================================
  // Reprojection lanes and point queues
  // ===========================================================================

  logic [LANES-1:0]   lane_valid;
  logic [LANES-1:0]   lane_kept;
  point_t [LANES-1:0] lane_point;
  logic [LANES-1:0]   lane_busy;
  logic [LANES-1:0]   queue_valid;
  point_t [LANES-1:0] queue_point;
  logic [LANES-1:0]   queue_ready;
  logic [LANES-1:0]   queue_empty;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pcl_reproject u_reproject (
      .clk       (clk_core),
      .rst       (rst_core),
      .scan_en   (scan_en),
      .frame_cfg (frame_cfg),
      .in_valid  (slot_valid[lane]),
      .in_pixel  (slot_pixel[lane]),
      .out_valid (lane_valid[lane]),
      .out_kept  (lane_kept[lane]),
      .out_point (lane_point[lane]),
      .busy      (lane_busy[lane])
    );

    pcl_point_fifo u_point_fifo (
      .clk           (clk_core),
      .rst           (rst_core),
      .scan_en       (scan_en),
      .in_valid      (lane_valid[lane]),
      .in_kept       (lane_kept[lane]),
      .in_point      (lane_point[lane]),
      .out_valid     (queue_valid[lane]),
      .out_point     (queue_point[lane]),
      .out_ready     (queue_ready[lane]),
      .credit_return (credit_return[lane]),
      .empty         (queue_empty[lane])
    );
  end

  // ===========================================================================
  // Write-back buffer, grid port and grid banks
  // ===========================================================================

  logic                    flush_req;
  logic                    flush_done;
  logic [1:0]              owner;
  logic                    clear_start;
  logic                    clear_done;
  logic [BANKS-1:0]        gr_valid;
  logic [BANKS-1:0]        gr_write;
  logic [BANKS-1:0][7:0]   gr_addr;
  logic [BANKS-1:0][127:0] gr_wdata;
  logic [BANKS-1:0]        gr_rvalid;
  logic [BANKS-1:0][127:0] gr_rdata;
  logic [BANKS-1:0]        lb_valid;
  logic [BANKS-1:0]        lb_write;
  logic [BANKS-1:0][7:0]   lb_addr;
  logic [BANKS-1:0][127:0] lb_wdata;
  logic [BANKS-1:0]        lb_rvalid;
  logic [BANKS-1:0][127:0] lb_rdata;
  logic [BANKS-1:0]        bank_ce;
  logic [BANKS-1:0]        bank_we;
  logic [BANKS-1:0][7:0]   bank_addr;
  logic [BANKS-1:0][127:0] bank_wdata;
  logic [BANKS-1:0][127:0] bank_rdata;

  pcl_wbuf #(.LANES(LANES)) u_wbuf (
    .clk        (clk_core),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .pt_valid   (queue_valid),
    .pt_point   (queue_point),
    .pt_ready   (queue_ready),
    .flush_req  (flush_req),
    .flush_done (flush_done),
    .gr_valid   (gr_valid),
    .gr_write   (gr_write),
    .gr_addr    (gr_addr),
    .gr_wdata   (gr_wdata),
    .gr_rvalid  (gr_rvalid),
    .gr_rdata   (gr_rdata)
  );

  pcl_grid_port u_grid_port (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .owner       (owner),
    .clear_start (clear_start),
    .clear_done  (clear_done),
    .gr_valid    (gr_valid),
    .gr_write    (gr_write),
    .gr_addr     (gr_addr),
    .gr_wdata    (gr_wdata),
    .gr_rvalid   (gr_rvalid),
    .gr_rdata    (gr_rdata),
    .lb_valid    (lb_valid),
    .lb_write    (lb_write),
    .lb_addr     (lb_addr),
    .lb_wdata    (lb_wdata),
    .lb_rvalid   (lb_rvalid),
    .lb_rdata    (lb_rdata),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_grid
    pcl_grid_bank u_grid_bank (
      .clk     (clk_core),
      .scan_en (scan_en),
      .ce      (bank_ce[b]),
      .we      (bank_we[b]),
      .addr    (bank_addr[b]),
      .wdata   (bank_wdata[b]),
      .rdata   (bank_rdata[b])
    );
  end

  // ===========================================================================
  // Labeling pass
  // ===========================================================================

  logic        pass_start;
  logic        pass_done;
  logic        upd_valid;
  logic [5:0]  upd_label;
  record_t     upd_stats;
  logic [6:0]  labels_used;
  logic [11:0] unlabeled;
  logic        overflow;
  logic [5:0]  tbl_addr;
  logic [5:0]  tbl_root;

  pcl_labeler u_labeler (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .pass_start  (pass_start),
    .pass_done   (pass_done),
    .lb_valid    (lb_valid),
    .lb_write    (lb_write),
    .lb_addr     (lb_addr),
    .lb_wdata    (lb_wdata),
    .lb_rvalid   (lb_rvalid),
    .lb_rdata    (lb_rdata),
    .upd_valid   (upd_valid),
    .upd_label   (upd_label),
    .upd_stats   (upd_stats),
    .labels_used (labels_used),
    .unlabeled   (unlabeled),
    .overflow    (overflow),
    .tbl_addr    (tbl_addr),
    .tbl_root    (tbl_root)
  );

  // ===========================================================================
  // Record store and record banks
  // ===========================================================================

  logic         rb_read_enable;
  logic [5:0]   rb_read_addr;
  logic [255:0] rb_read_data;
  logic         rb_write_enable;
  logic [5:0]   rb_write_addr;
  logic [255:0] rb_write_data;
  logic         rec_valid;
  logic [5:0]   rec_label;
  record_t      rec_data;
  logic         rec_ready;
  logic         resolve_done;

  pcl_record u_record (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .pass_start      (pass_start),
    .pass_done       (pass_done),
    .labels_used     (labels_used),
    .upd_valid       (upd_valid),
    .upd_label       (upd_label),
    .upd_stats       (upd_stats),
    .tbl_addr        (tbl_addr),
    .tbl_root        (tbl_root),
    .rb_read_enable  (rb_read_enable),
    .rb_read_addr    (rb_read_addr),
    .rb_write_enable (rb_write_enable),
    .rb_write_addr   (rb_write_addr),
    .rb_write_data   (rb_write_data),
    .rb_read_data    (rb_read_data),
    .rec_valid       (rec_valid),
    .rec_label       (rec_label),
    .rec_data        (rec_data),
    .rec_ready       (rec_ready),
    .resolve_done    (resolve_done)
  );

  // Bank k holds bits 64k+63 to 64k of every record
  for (genvar k = 0; k < 4; k++) begin : g_record
    pcl_record_bank u_record_bank (
      .clk          (clk_core),
      .scan_en      (scan_en),
      .read_enable  (rb_read_enable),
      .read_addr    (rb_read_addr),
      .read_data    (rb_read_data[64*k +: 64]),
      .write_enable (rb_write_enable),
      .write_addr   (rb_write_addr),
      .write_data   (rb_write_data[64*k +: 64])
    );
  end

  // ===========================================================================
  // Descriptor output
  // ===========================================================================

  frame_info_t frame_info;

  pcl_desc_out u_desc_out (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .rec_valid        (rec_valid),
    .rec_label        (rec_label),
    .rec_data         (rec_data),
    .rec_ready        (rec_ready),
    .resolve_done     (resolve_done),
    .frame_info       (frame_info),
    .unlabeled        (unlabeled),
    .overflow         (overflow),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tready    (m_axis_tready),
    .trailer_done     (trailer_done),
    .trailer_clusters (trailer_clusters),
    .trailer_flags    (trailer_flags)
  );

  // ===========================================================================
  // Frame sequencing
  // ===========================================================================

  pcl_frame_ctrl #(.LANES(LANES)) u_frame_ctrl (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .accept_enable    (accept_enable),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .camera_id        (frame_cfg.camera_id),
    .frame_number     (frame_cfg.frame_number),
    .min_points       (frame_cfg.settings.min_points),
    .frame_truncated  (frame_truncated),
    .line_error       (line_error),
    .lines            (lines),
    .pixels           (pixels),
    .beats_past_width (beats_past_width),
    .input_busy       (input_busy),
    .lane_valid       (lane_valid),
    .lane_kept        (lane_kept),
    .lane_busy        (lane_busy),
    .queue_empty      (queue_empty),
    .owner            (owner),
    .clear_start      (clear_start),
    .clear_done       (clear_done),
    .flush_req        (flush_req),
    .flush_done       (flush_done),
    .pass_start       (pass_start),
    .pass_done        (pass_done),
    .trailer_done     (trailer_done),
    .frame_info       (frame_info)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
