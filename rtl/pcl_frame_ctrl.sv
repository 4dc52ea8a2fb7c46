// =============================================================================
// pcl_frame_ctrl.sv
// Phase sequencing and frame results
// =============================================================================

module pcl_frame_ctrl
  import pcl_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // input stream
  output logic              accept_enable,
  input  logic              frame_start,
  input  logic              frame_end,
  input  logic [1:0]        camera_id,
  input  logic [7:0]        frame_number,
  input  logic [18:0]       min_points,
  input  logic              frame_truncated,
  input  logic              line_error,
  input  logic [11:0]       lines,
  input  logic [23:0]       pixels,
  input  logic [23:0]       beats_past_width,
  input  logic              input_busy,

  // lanes and point queues
  input  logic [LANES-1:0]  lane_valid,
  input  logic [LANES-1:0]  lane_kept,
  input  logic [LANES-1:0]  lane_busy,
  input  logic [LANES-1:0]  queue_empty,

  // grid
  output logic [1:0]        owner,
  output logic              clear_start,
  input  logic              clear_done,
  output logic              flush_req,
  input  logic              flush_done,
  output logic              pass_start,
  input  logic              pass_done,

  // output
  input  logic              trailer_done,
  output frame_info_t       frame_info
);

  localparam logic [1:0] OWNER_CLEAR   = 2'd0;
  localparam logic [1:0] OWNER_BUFFER  = 2'd1;
  localparam logic [1:0] OWNER_LABELER = 2'd2;

  // ===========================================================================
  // Phases
  // ===========================================================================

  typedef enum logic [3:0] {
    CLEAR_START,
    CLEAR,
    BIN,
    DRAIN,
    FLUSH_START,
    FLUSH,
    WAIT,
    PASS_START,
    PASS
  } phase_t;

  phase_t phase;
  logic   drained;
  logic   trailer_pending;
  logic   pass_go;

  assign drained = !input_busy && !(|lane_busy) && (&queue_empty);
  assign pass_go = phase == WAIT && (!trailer_pending || trailer_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= CLEAR_START;
    end else begin
      case (phase)
        CLEAR_START: phase <= CLEAR;
        CLEAR:       phase <= clear_done ? BIN : CLEAR;
        BIN:         phase <= frame_end ? DRAIN : BIN;
        DRAIN:       phase <= drained ? FLUSH_START : DRAIN;
        FLUSH_START: phase <= flush_done ? WAIT : FLUSH;
        FLUSH:       phase <= flush_done ? WAIT : FLUSH;
        WAIT:        phase <= pass_go ? PASS_START : WAIT;
        PASS_START:  phase <= PASS;
        PASS:        phase <= pass_done ? BIN : PASS;
        default:     phase <= CLEAR_START;
      endcase
    end
  end

  assign clear_start   = phase == CLEAR_START && !rst;
  assign flush_req     = phase == FLUSH_START;
  assign pass_start    = phase == PASS_START;
  assign accept_enable = phase == BIN;

  always_comb begin
    case (phase)
      CLEAR_START,
      CLEAR:       owner = OWNER_CLEAR;
      PASS_START,
      PASS:        owner = OWNER_LABELER;
      default:     owner = OWNER_BUFFER;
    endcase
  end

  // The next pass reuses the record store, so it waits for the trailer
  always_ff @(posedge clk) begin
    if (rst) begin
      trailer_pending <= 1'b0;
    end else if (pass_start) begin
      trailer_pending <= 1'b1;
    end else if (trailer_done) begin
      trailer_pending <= 1'b0;
    end
  end

  // ===========================================================================
  // Points binned
  // ===========================================================================

  localparam int COUNT_WIDTH = $clog2(LANES + 1);

  logic [23:0]            points_binned;
  logic [COUNT_WIDTH-1:0] lane_points;
  logic                   count_enable;
  logic                   clk_points;

  always_comb begin
    lane_points = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_points = lane_points + COUNT_WIDTH'(lane_valid[lane] && lane_kept[lane]);
    end
  end

  assign count_enable = frame_start || (|(lane_valid & lane_kept));

  pcl_clock_gate u_cg_points (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_points)
  );

  always_ff @(posedge clk_points) begin
    if (frame_start) begin
      points_binned <= '0;
    end else begin
      points_binned <= points_binned + 24'(lane_points);
    end
  end

  // ===========================================================================
  // Frame results, taken as the pass starts
  // ===========================================================================

  logic clk_frame_info;

  pcl_clock_gate u_cg_frame_info (
    .clk         (clk),
    .enable      (pass_go),
    .test_enable (scan_en),
    .gated_clk   (clk_frame_info)
  );

  always_ff @(posedge clk_frame_info) begin
    frame_info.camera_id        <= camera_id;
    frame_info.frame_number     <= frame_number;
    frame_info.min_points       <= min_points;
    frame_info.truncated        <= frame_truncated;
    frame_info.line_error       <= line_error;
    frame_info.lines            <= lines;
    frame_info.pixels           <= pixels;
    frame_info.points_binned    <= points_binned;
    frame_info.beats_past_width <= beats_past_width;
  end

endmodule
