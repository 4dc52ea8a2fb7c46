// =============================================================================
// pcl_axis_in.sv
// Matcher input, frame tracking and lane slots
// =============================================================================

module pcl_axis_in
  import pcl_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // matcher stream
  input  logic [63:0]            s_axis_tdata,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic                   s_axis_tuser,
  input  logic                   s_axis_tlast,
  input  logic [1:0]             s_axis_tid,

  // settings
  input  logic                   accept_enable,
  input  logic                   configured,
  input  settings_t              settings,
  input  camera_t                cameras [4],
  output frame_cfg_t             frame_cfg,

  // lanes
  output logic [LANES-1:0]       slot_valid,
  output pixel_t [LANES-1:0]     slot_pixel,
  input  logic [LANES-1:0][1:0]  credit_return,

  // frame results
  output logic                   frame_start,
  output logic                   frame_end,
  output logic                   frame_truncated,
  output logic                   line_error,
  output logic [11:0]            lines,
  output logic [23:0]            pixels,
  output logic [23:0]            beats_past_width,
  output logic                   dropped_beat,
  output logic                   busy
);

  localparam int PIXELS_PER_BEAT = 4;
  localparam int PHASES          = (PIXELS_PER_BEAT + LANES - 1) / LANES;
  localparam int PHASE_WIDTH     = (PHASES > 1) ? $clog2(PHASES) : 1;
  localparam int QUEUE_DEPTH     = 2;
  localparam int CREDITS         = 32;

  typedef struct packed {
    logic [63:0] data;
    logic [9:0]  beat;
    logic [11:0] line;
  } beat_t;

  // ===========================================================================
  // Beat classification
  // ===========================================================================

  // A start of frame that cuts an open frame is taken and held, and replays
  // as the opening beat once input is accepted again. s_axis_tready is low in
  // the replay cycle, so no beat from the port can meet it.
  logic        accepting;
  logic        held;
  logic        held_next;
  logic [1:0]  held_tid;
  logic        held_last;
  logic        replay;
  logic        frame_open;
  logic        closed;
  logic        take;
  logic        truncate;
  logic        opening;
  logic        in_frame;
  logic        beat_last;
  logic [1:0]  beat_tid;
  logic [9:0]  beat_index;
  logic        line_full;
  logic        last_line;
  logic [11:0] line_index;
  logic [9:0]  line_beats;
  logic        in_width;
  logic        push;
  logic        store;
  logic        line_done;
  logic        frame_done;

  assign take      = s_axis_tvalid & s_axis_tready;
  assign replay    = accepting & held;
  assign truncate  = take & s_axis_tuser & frame_open;
  assign opening   = (replay | (take & s_axis_tuser & ~frame_open)) & configured;
  assign in_frame  = (take & ~s_axis_tuser & frame_open) | opening;
  assign beat_last = replay ? held_last : s_axis_tlast;
  assign beat_tid  = replay ? held_tid : s_axis_tid;

  // The opening beat is measured against the settings it copies
  logic [9:0] open_beats;
  logic [11:0] open_height;

  assign open_beats  = settings.width[11:2];
  assign open_height = settings.height;
  assign line_beats  = frame_open ? frame_cfg.settings.width[11:2] : open_beats;

  assign in_width   = frame_open ? ~line_full : (open_beats != 10'd0);
  assign push       = in_frame & in_width;
  assign store      = (take & push) | truncate;
  assign line_done  = in_frame & beat_last;
  assign frame_done = line_done & (frame_open ? last_line : (open_height <= 12'd1));

  // ---------------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------------

  logic [QUEUE_DEPTH:0] queue_count;
  logic                 queue_pop;
  logic [QUEUE_DEPTH:0] queue_kept;
  logic [QUEUE_DEPTH:0] queue_count_next;
  logic                 queue_room;
  logic                 closed_next;
  logic                 accepting_next;

  // The beat from the port only selects between precomputed counts, which
  // keeps the input path to the ready flops short.
  assign queue_kept       = queue_count - (QUEUE_DEPTH + 1)'(queue_pop);
  assign queue_count_next = queue_kept + (QUEUE_DEPTH + 1)'(push);
  assign queue_room       = push ? (queue_kept < (QUEUE_DEPTH + 1)'(QUEUE_DEPTH - 1)) : (queue_kept < (QUEUE_DEPTH + 1)'(QUEUE_DEPTH));

  assign closed_next    = frame_done | truncate | (closed & accept_enable);
  assign accepting_next = accept_enable & ~closed_next & queue_room;
  assign held_next      = truncate | (held & ~accepting);

  always_ff @(posedge clk) begin
    if (rst) begin
      accepting       <= 1'b0;
      s_axis_tready   <= 1'b0;
      held            <= 1'b0;
      frame_open      <= 1'b0;
      closed          <= 1'b0;
      frame_start     <= 1'b0;
      frame_end       <= 1'b0;
      frame_truncated <= 1'b0;
      dropped_beat    <= 1'b0;
    end else begin
      accepting     <= accepting_next;
      s_axis_tready <= accepting_next & (accepting | ~held);
      held          <= held_next;
      frame_open    <= (frame_open | opening) & ~frame_done & ~truncate;
      closed        <= closed_next;
      frame_start   <= opening;
      frame_end     <= frame_done | truncate;
      dropped_beat  <= (take | replay) & ~in_frame & ~truncate;
      if (opening) begin
        frame_truncated <= 1'b0;
      end else if (truncate) begin
        frame_truncated <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Held start of frame
  // ---------------------------------------------------------------------------

  logic clk_held;

  pcl_clock_gate u_cg_held (
    .clk         (clk),
    .enable      (truncate),
    .test_enable (scan_en),
    .gated_clk   (clk_held)
  );

  always_ff @(posedge clk_held) begin
    held_tid  <= s_axis_tid;
    held_last <= s_axis_tlast;
  end

  // ---------------------------------------------------------------------------
  // Frame settings
  // ---------------------------------------------------------------------------

  logic [7:0] frames_opened;
  logic       clk_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_opened <= '0;
    end else if (opening) begin
      frames_opened <= frames_opened + 8'd1;
    end
  end

  pcl_clock_gate u_cg_frame (
    .clk         (clk),
    .enable      (opening),
    .test_enable (scan_en),
    .gated_clk   (clk_frame)
  );

  always_ff @(posedge clk_frame) begin
    frame_cfg.camera_id    <= beat_tid;
    frame_cfg.frame_number <= frames_opened;
    frame_cfg.settings     <= settings;
    frame_cfg.camera       <= cameras[beat_tid];
  end

  // ---------------------------------------------------------------------------
  // Line tracking and frame counts
  // ---------------------------------------------------------------------------

  logic [9:0]  beat_current;
  logic [11:0] line_current;
  logic [11:0] frame_height;
  logic [11:0] last_line_index;
  logic        clk_track;

  // A height of 0 is taken as 1
  assign beat_current    = frame_open ? beat_index : 10'd0;
  assign line_current    = frame_open ? line_index : 12'd0;
  assign frame_height    = frame_open ? frame_cfg.settings.height : open_height;
  assign last_line_index = (frame_height == 12'd0) ? 12'd0 : frame_height - 12'd1;

  pcl_clock_gate u_cg_track (
    .clk         (clk),
    .enable      (in_frame),
    .test_enable (scan_en),
    .gated_clk   (clk_track)
  );

  always_ff @(posedge clk_track) begin
    if (line_done) begin
      beat_index <= 10'd0;
      line_full  <= (line_beats == 10'd0);
      line_index <= line_current + 12'd1;
      last_line  <= (line_current + 12'd1 == last_line_index);
    end else begin
      beat_index <= beat_current + 10'(in_width);
      line_full  <= ~in_width | (beat_current + 10'd1 == line_beats);
      line_index <= line_current;
      last_line  <= frame_open ? last_line : (open_height <= 12'd1);
    end

    if (opening) begin
      lines            <= 12'(line_done);
      pixels           <= in_width ? 24'd4 : 24'd0;
      beats_past_width <= in_width ? 24'd0 : 24'd1;
      line_error       <= line_done & ~(in_width & (line_beats == 10'd1));
    end else begin
      lines            <= line_done ? lines + 12'd1 : lines;
      pixels           <= pixels + (in_width ? 24'd4 : 24'd0);
      beats_past_width <= beats_past_width + 24'(!in_width);
      line_error       <= line_error | (line_done & ~(in_width & (beat_current + 10'd1 == line_beats)));
    end
  end

  // ===========================================================================
  // Beat queue
  // ===========================================================================

  beat_t [QUEUE_DEPTH-1:0] queue;
  logic                    write_slot;
  logic                    read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      write_slot  <= 1'b0;
      read_slot   <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      write_slot  <= write_slot ^ push;
      read_slot   <= read_slot ^ queue_pop;
    end
  end

  // A held start of frame waits in the free slot at write_slot, uncounted.
  // Nothing else is pushed before it replays, and the replay then counts it
  // without writing the slot again. A start of frame is always beat 0 of
  // line 0, also when it cuts a frame.
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic  clk_slot;
    beat_t entry;

    pcl_clock_gate u_cg_slot (
      .clk         (clk),
      .enable      (store & (write_slot == 1'(slot))),
      .test_enable (scan_en),
      .gated_clk   (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      entry.data <= s_axis_tdata;
      entry.beat <= s_axis_tuser ? 10'd0 : beat_current;
      entry.line <= s_axis_tuser ? 12'd0 : line_current;
    end

    assign queue[slot] = entry;
  end

  // ===========================================================================
  // Lane slots
  // ===========================================================================

  // Each phase hands pixel (phase * LANES + lane) to every lane, and goes only
  // when each lane that gets a pixel has a credit for it.
  beat_t                               head;
  logic [PHASE_WIDTH-1:0]              phase;
  logic [LANES-1:0]                    phase_lanes;
  logic [LANES-1:0][$clog2(CREDITS):0] credits;
  logic [LANES-1:0]                    lane_has_credit;
  logic                                issue;
  logic                                last_phase;

  assign head = queue[read_slot];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_phase_lane
    assign phase_lanes[lane]     = (32'(phase) * LANES + lane) < PIXELS_PER_BEAT;
    assign lane_has_credit[lane] = credits[lane] != '0;
  end

  assign last_phase = (32'(phase) == PHASES - 1);
  assign issue      = (queue_count != '0) & (&(lane_has_credit | ~phase_lanes));
  assign queue_pop  = issue & last_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else if (issue) begin
      phase <= last_phase ? '0 : phase + PHASE_WIDTH'(1);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
    logic       send;
    logic [1:0] position;
    logic       clk_slot;
    pixel_t     pixel;

    assign send     = issue & phase_lanes[lane];
    assign position = 2'(32'(phase) * LANES + lane);

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid[lane] <= 1'b0;
        credits[lane]    <= ($clog2(CREDITS) + 1)'(CREDITS);
      end else begin
        slot_valid[lane] <= send;
        credits[lane]    <= credits[lane] - ($clog2(CREDITS) + 1)'(send) + ($clog2(CREDITS) + 1)'(credit_return[lane]);
      end
    end

    pcl_clock_gate u_cg_slot (
      .clk         (clk),
      .enable      (send),
      .test_enable (scan_en),
      .gated_clk   (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      pixel.disparity  <= head.data[16*position +: 12];
      pixel.confidence <= head.data[16*position + 12 +: 4];
      pixel.u          <= {head.beat, position};
      pixel.v          <= head.line;
    end

    assign slot_pixel[lane] = pixel;
  end

  assign busy = (queue_count != '0) | (|slot_valid);

endmodule
