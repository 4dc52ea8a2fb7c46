// =============================================================================
// pcl_regs.sv
// Register file with staged and active settings
// =============================================================================

module pcl_regs
  import pcl_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // access from the register port
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [11:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,

  // status inputs
  input  logic        dropped_beat,
  input  logic        trailer_done,
  input  logic [6:0]  trailer_clusters,
  input  logic [2:0]  trailer_flags,

  // active settings
  output logic        configured,
  output settings_t   settings,
  output camera_t     cameras [4]
);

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
  // Address map
  // ===========================================================================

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

  // camera set n at 0x020 + 8n, field in the low three bits
  localparam logic [6:0]  CAMERA_BLOCK   = 7'h01;
  localparam logic [2:0]  FIELD_FB       = 3'd0;
  localparam logic [2:0]  FIELD_BASE     = 3'd1;
  localparam logic [2:0]  FIELD_CENTER   = 3'd2;
  localparam logic [2:0]  FIELD_PLANE_XY = 3'd3;
  localparam logic [2:0]  FIELD_PLANE_Z  = 3'd4;

  localparam logic [23:0] ID_NAME        = 24'h50434C;
  localparam logic [7:0]  REVISION       = 8'h01;

  // ===========================================================================
  // Revision
  // ===========================================================================

  logic [7:0] revision;

  pcl_revision #(
    .REVISION (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // ===========================================================================
  // Write strobes
  // ===========================================================================

  logic write;
  logic write_image;
  logic write_disparity;
  logic write_height;
  logic write_cluster;
  logic write_cell;
  logic write_dropped;
  logic commit;
  logic camera_write;

  assign write           = acc_valid && acc_write;
  assign write_image     = write && acc_addr == ADDR_IMAGE;
  assign write_disparity = write && acc_addr == ADDR_DISPARITY;
  assign write_height    = write && acc_addr == ADDR_HEIGHT;
  assign write_cluster   = write && acc_addr == ADDR_CLUSTER;
  assign write_cell      = write && acc_addr == ADDR_CELL;
  assign write_dropped   = write && acc_addr == ADDR_DROPPED;
  assign commit          = write && acc_addr == ADDR_COMMIT;
  assign camera_write    = write && acc_addr[11:5] == CAMERA_BLOCK;

  // ===========================================================================
  // Staged settings
  // ===========================================================================

  logic [11:0]        width;
  logic [11:0]        height;
  logic [11:0]        disp_min;
  logic [3:0]         conf_min;
  logic signed [15:0] ground;
  logic signed [15:0] overhead;
  logic [18:0]        min_points;
  logic [3:0]         shift;
  settings_t          staged;

  assign staged.width      = width;
  assign staged.height     = height;
  assign staged.disp_min   = disp_min;
  assign staged.conf_min   = conf_min;
  assign staged.ground     = ground;
  assign staged.overhead   = overhead;
  assign staged.min_points = min_points;
  assign staged.shift      = shift;

  logic clk_image;
  logic clk_disparity;
  logic clk_height;
  logic clk_cluster;
  logic clk_cell;

  pcl_clock_gate u_cg_image (
    .clk         (unit_clk),
    .enable      (write_image || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_image)
  );

  always_ff @(posedge clk_image) begin
    if (rst) begin
      width  <= '0;
      height <= '0;
    end else begin
      width  <= acc_wdata[11:0];
      height <= acc_wdata[27:16];
    end
  end

  pcl_clock_gate u_cg_disparity (
    .clk         (unit_clk),
    .enable      (write_disparity || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_disparity)
  );

  always_ff @(posedge clk_disparity) begin
    if (rst) begin
      disp_min <= '0;
      conf_min <= '0;
    end else begin
      disp_min <= acc_wdata[11:0];
      conf_min <= acc_wdata[19:16];
    end
  end

  pcl_clock_gate u_cg_height (
    .clk         (unit_clk),
    .enable      (write_height || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_height)
  );

  always_ff @(posedge clk_height) begin
    if (rst) begin
      ground   <= '0;
      overhead <= '0;
    end else begin
      ground   <= acc_wdata[15:0];
      overhead <= acc_wdata[31:16];
    end
  end

  pcl_clock_gate u_cg_cluster (
    .clk         (unit_clk),
    .enable      (write_cluster || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_cluster)
  );

  always_ff @(posedge clk_cluster) begin
    if (rst) begin
      min_points <= '0;
    end else begin
      min_points <= acc_wdata[18:0];
    end
  end

  pcl_clock_gate u_cg_cell (
    .clk         (unit_clk),
    .enable      (write_cell || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_cell)
  );

  always_ff @(posedge clk_cell) begin
    if (rst) begin
      shift <= '0;
    end else begin
      shift <= acc_wdata[3:0];
    end
  end

  // ===========================================================================
  // Staged camera sets
  // ===========================================================================

  camera_t staged_cameras [4];

  for (genvar n = 0; n < 4; n++) begin : g_camera
    logic camera_selected;
    logic write_fb;
    logic write_base;
    logic write_center;
    logic write_plane_xy;
    logic write_plane_z;
    logic clk_fb;
    logic clk_base;
    logic clk_center;
    logic clk_plane_xy;
    logic clk_plane_z;
    logic [23:0] focal_base;
    logic [15:0] base;
    logic [11:0] cx;
    logic [11:0] cy;
    logic [15:0] nx;
    logic [15:0] ny;
    logic [15:0] nz;
    logic [15:0] h0;

    assign staged_cameras[n].focal_base = focal_base;
    assign staged_cameras[n].base       = base;
    assign staged_cameras[n].cx         = cx;
    assign staged_cameras[n].cy         = cy;
    assign staged_cameras[n].nx         = nx;
    assign staged_cameras[n].ny         = ny;
    assign staged_cameras[n].nz         = nz;
    assign staged_cameras[n].h0         = h0;

    assign camera_selected = camera_write && acc_addr[4:3] == n[1:0];
    assign write_fb        = camera_selected && acc_addr[2:0] == FIELD_FB;
    assign write_base      = camera_selected && acc_addr[2:0] == FIELD_BASE;
    assign write_center    = camera_selected && acc_addr[2:0] == FIELD_CENTER;
    assign write_plane_xy  = camera_selected && acc_addr[2:0] == FIELD_PLANE_XY;
    assign write_plane_z   = camera_selected && acc_addr[2:0] == FIELD_PLANE_Z;

    pcl_clock_gate u_cg_fb (
      .clk         (unit_clk),
      .enable      (write_fb || rst),
      .test_enable (scan_en),
      .gated_clk   (clk_fb)
    );

    always_ff @(posedge clk_fb) begin
      if (rst) begin
        focal_base <= '0;
      end else begin
        focal_base <= acc_wdata[23:0];
      end
    end

    pcl_clock_gate u_cg_base (
      .clk         (unit_clk),
      .enable      (write_base || rst),
      .test_enable (scan_en),
      .gated_clk   (clk_base)
    );

    always_ff @(posedge clk_base) begin
      if (rst) begin
        base <= '0;
      end else begin
        base <= acc_wdata[15:0];
      end
    end

    pcl_clock_gate u_cg_center (
      .clk         (unit_clk),
      .enable      (write_center || rst),
      .test_enable (scan_en),
      .gated_clk   (clk_center)
    );

    always_ff @(posedge clk_center) begin
      if (rst) begin
        cx <= '0;
        cy <= '0;
      end else begin
        cx <= acc_wdata[11:0];
        cy <= acc_wdata[27:16];
      end
    end

    pcl_clock_gate u_cg_plane_xy (
      .clk         (unit_clk),
      .enable      (write_plane_xy || rst),
      .test_enable (scan_en),
      .gated_clk   (clk_plane_xy)
    );

    always_ff @(posedge clk_plane_xy) begin
      if (rst) begin
        nx <= '0;
        ny <= '0;
      end else begin
        nx <= acc_wdata[15:0];
        ny <= acc_wdata[31:16];
      end
    end

    pcl_clock_gate u_cg_plane_z (
      .clk         (unit_clk),
      .enable      (write_plane_z || rst),
      .test_enable (scan_en),
      .gated_clk   (clk_plane_z)
    );

    always_ff @(posedge clk_plane_z) begin
      if (rst) begin
        nz <= '0;
        h0 <= '0;
      end else begin
        nz <= acc_wdata[15:0];
        h0 <= acc_wdata[31:16];
      end
    end
  end

  // ===========================================================================
  // Active settings
  // ===========================================================================

  // A commit copies every staged register at once. The frame that opens in
  // the same cycle still samples the old active values.
  logic clk_active;

  pcl_clock_gate u_cg_active (
    .clk         (unit_clk),
    .enable      (commit || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_active)
  );

  always_ff @(posedge clk_active) begin
    if (rst) begin
      settings <= '0;
    end else begin
      settings <= staged;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_active_camera
    logic clk_active_camera;

    pcl_clock_gate u_cg_active_camera (
      .clk         (unit_clk),
      .enable      (commit || rst),
      .test_enable (scan_en),
      .gated_clk   (clk_active_camera)
    );

    always_ff @(posedge clk_active_camera) begin
      if (rst) begin
        cameras[n] <= '0;
      end else begin
        cameras[n] <= staged_cameras[n];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      configured <= 1'b0;
    end else if (commit) begin
      configured <= 1'b1;
    end
  end

  // ===========================================================================
  // Status counters
  // ===========================================================================

  // Dropped beats, saturating; a write in the same cycle wins
  logic [15:0] dropped;
  logic        clk_dropped;

  pcl_clock_gate u_cg_dropped (
    .clk         (unit_clk),
    .enable      (dropped_beat || write_dropped || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_dropped)
  );

  always_ff @(posedge clk_dropped) begin
    if (rst || write_dropped) begin
      dropped <= '0;
    end else if (dropped != 16'hFFFF) begin
      dropped <= dropped + 16'd1;
    end
  end

  // Trailers sent and the last trailer's results
  logic [15:0] frames;
  logic [6:0]  last_clusters;
  logic [2:0]  last_flags;
  logic        clk_trailer;

  pcl_clock_gate u_cg_trailer (
    .clk         (unit_clk),
    .enable      (trailer_done || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_trailer)
  );

  always_ff @(posedge clk_trailer) begin
    if (rst) begin
      frames        <= '0;
      last_clusters <= '0;
      last_flags    <= '0;
    end else begin
      frames        <= frames + 16'd1;
      last_clusters <= trailer_clusters;
      last_flags    <= trailer_flags;
    end
  end

  // ===========================================================================
  // Read
  // ===========================================================================

  camera_t read_camera;

  assign read_camera = staged_cameras[acc_addr[4:3]];

  always_comb begin
    acc_rdata = '0;
    if (acc_addr[11:5] == CAMERA_BLOCK) begin
      case (acc_addr[2:0])
        FIELD_FB:       acc_rdata[23:0] = read_camera.focal_base;
        FIELD_BASE:     acc_rdata[15:0] = read_camera.base;
        FIELD_CENTER:   acc_rdata       = {4'd0, read_camera.cy, 4'd0, read_camera.cx};
        FIELD_PLANE_XY: acc_rdata       = {read_camera.ny, read_camera.nx};
        FIELD_PLANE_Z:  acc_rdata       = {read_camera.h0, read_camera.nz};
        default:        acc_rdata       = '0;
      endcase
    end else begin
      case (acc_addr)
        ADDR_ID:        acc_rdata        = {ID_NAME, revision};
        ADDR_STATUS:    acc_rdata[0]     = configured;
        ADDR_DROPPED:   acc_rdata[15:0]  = dropped;
        ADDR_FRAMES:    acc_rdata[15:0]  = frames;
        ADDR_LAST:      acc_rdata[10:0]  = {last_flags, 1'b0, last_clusters};
        ADDR_IMAGE:     acc_rdata        = {4'd0, staged.height, 4'd0, staged.width};
        ADDR_DISPARITY: acc_rdata[19:0]  = {staged.conf_min, 4'd0, staged.disp_min};
        ADDR_HEIGHT:    acc_rdata        = {staged.overhead, staged.ground};
        ADDR_CLUSTER:   acc_rdata[18:0]  = staged.min_points;
        ADDR_CELL:      acc_rdata[3:0]   = staged.shift;
        default:        acc_rdata        = '0;
      endcase
    end
  end

  // ===========================================================================
  // Unit clock enable
  // ===========================================================================

  assign unit_enable = rst
                     || acc_valid
                     || dropped_beat
                     || trailer_done;

endmodule
