// =============================================================================
// pcl_pkg.sv
// Shared widths, records and frame settings
// =============================================================================

package pcl_pkg;

  // ---------------------------------------------------------------------------
  // Grid geometry
  // ---------------------------------------------------------------------------
  localparam int GRID_ROWS     = 128;
  localparam int GRID_COLS     = 64;
  localparam int BANKS         = 4;
  localparam int BANK_WORDS    = 256;
  localparam int CELLS_PER_WORD = 8;
  localparam int GRID_RD_LAT   = 3;
  localparam int LABELS        = 64;

  // ---------------------------------------------------------------------------
  // Settings, staged and active
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [11:0]        width;
    logic [11:0]        height;
    logic [11:0]        disp_min;
    logic [3:0]         conf_min;
    logic signed [15:0] ground;
    logic signed [15:0] overhead;
    logic [18:0]        min_points;
    logic [3:0]         shift;
  } settings_t;

  typedef struct packed {
    logic [23:0]        focal_base;
    logic [15:0]        base;
    logic [11:0]        cx;
    logic [11:0]        cy;
    logic signed [15:0] nx;
    logic signed [15:0] ny;
    logic signed [15:0] nz;
    logic signed [15:0] h0;
  } camera_t;

  // ---------------------------------------------------------------------------
  // Frame settings, copied at start of frame
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]  camera_id;
    logic [7:0]  frame_number;
    settings_t   settings;
    camera_t     camera;
  } frame_cfg_t;

  // ---------------------------------------------------------------------------
  // Pixel slot
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [11:0] disparity;
    logic [3:0]  confidence;
    logic [11:0] u;
    logic [11:0] v;
  } pixel_t;

  // ---------------------------------------------------------------------------
  // Binned point
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [6:0] row;
    logic [5:0] col;
    logic [9:0] hcode;
  } point_t;

  // ---------------------------------------------------------------------------
  // Cluster record, 256 bits over four record banks
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [40:0] spare;
    logic [31:0] sum_rc;
    logic [30:0] sum_c2;
    logic [32:0] sum_r2;
    logic [24:0] sum_c;
    logic [25:0] sum_r;
    logic [9:0]  max_height;
    logic [5:0]  col_max;
    logic [5:0]  col_min;
    logic [6:0]  row_max;
    logic [6:0]  row_min;
    logic [12:0] cells;
    logic [18:0] points;
  } record_t;

  // ---------------------------------------------------------------------------
  // Frame results for the trailer
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]  camera_id;
    logic [7:0]  frame_number;
    logic [18:0] min_points;
    logic        truncated;
    logic        line_error;
    logic [11:0] lines;
    logic [23:0] pixels;
    logic [23:0] points_binned;
    logic [23:0] beats_past_width;
  } frame_info_t;

endpackage
