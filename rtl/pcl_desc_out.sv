// =============================================================================
// pcl_desc_out.sv
// Descriptor and trailer formatting, stream master
// =============================================================================

module pcl_desc_out
  import pcl_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // root records
  input  logic        rec_valid,
  input  logic [5:0]  rec_label,
  /* verilator lint_off UNUSEDSIGNAL */
  input  record_t     rec_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rec_ready,
  input  logic        resolve_done,

  // frame results
  input  frame_info_t frame_info,
  input  logic [11:0] unlabeled,
  input  logic        overflow,

  // descriptor stream
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // trailer status
  output logic        trailer_done,
  output logic [6:0]  trailer_clusters,
  output logic [2:0]  trailer_flags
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
  // Sequencing
  // ===========================================================================

  logic       output_free;
  logic       busy;
  logic       trailer;
  logic [1:0] beat;
  logic       resolved;
  logic [6:0] sent;
  logic       accept;
  logic       big_enough;
  logic       start_descriptor;
  logic       start_trailer;
  logic       next_beat;
  logic       load;

  // The remaining beats of a descriptor come from the hold register, so the
  // next record is accepted while they leave.
  assign output_free      = !m_axis_tvalid || m_axis_tready;
  assign rec_ready        = output_free && !busy;
  assign accept           = rec_valid && rec_ready;
  assign big_enough       = (rec_data.points >= frame_info.min_points);
  assign start_descriptor = accept && big_enough;
  assign start_trailer    = output_free && !busy && !rec_valid && resolved;
  assign next_beat        = output_free && busy;
  assign load             = start_descriptor || start_trailer || next_beat;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      busy          <= 1'b0;
      trailer       <= 1'b0;
      beat          <= '0;
      resolved      <= 1'b0;
      sent          <= '0;
      m_axis_tvalid <= 1'b0;
      trailer_done  <= 1'b0;
    end else begin
      trailer_done <= m_axis_tvalid && m_axis_tready && m_axis_tuser && m_axis_tlast;
      if (resolve_done) begin
        resolved <= 1'b1;
      end else if (start_trailer) begin
        resolved <= 1'b0;
      end
      if (start_descriptor) begin
        busy    <= 1'b1;
        trailer <= 1'b0;
        beat    <= 2'd1;
        sent    <= sent + 7'd1;
      end else if (start_trailer) begin
        busy    <= 1'b1;
        trailer <= 1'b1;
        beat    <= 2'd1;
        sent    <= '0;
      end else if (next_beat) begin
        busy <= (beat != 2'd3);
        beat <= beat + 2'd1;
      end
      if (output_free) begin
        m_axis_tvalid <= load;
      end
    end
  end

  // ===========================================================================
  // Held descriptor fields
  // ===========================================================================

  logic [6:0]  hold_row_min;
  logic [6:0]  hold_row_max;
  logic [5:0]  hold_col_min;
  logic [5:0]  hold_col_max;
  logic [31:0] hold_sum_rc;
  logic [25:0] hold_sum_r;
  logic [24:0] hold_sum_c;
  logic [32:0] hold_sum_r2;
  logic [30:0] hold_sum_c2;
  logic        hold_clk;

  pcl_clock_gate u_cg_hold (
    .clk         (unit_clk),
    .enable      (start_descriptor),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_row_min <= rec_data.row_min;
    hold_row_max <= rec_data.row_max;
    hold_col_min <= rec_data.col_min;
    hold_col_max <= rec_data.col_max;
    hold_sum_rc  <= rec_data.sum_rc;
    hold_sum_r   <= rec_data.sum_r;
    hold_sum_c   <= rec_data.sum_c;
    hold_sum_r2  <= rec_data.sum_r2;
    hold_sum_c2  <= rec_data.sum_c2;
  end

  // trailer status, held until the next trailer
  logic [2:0] flags;
  logic       status_clk;

  assign flags = {overflow, frame_info.line_error, frame_info.truncated};

  pcl_clock_gate u_cg_status (
    .clk         (unit_clk),
    .enable      (start_trailer),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    trailer_clusters <= sent;
    trailer_flags    <= flags;
  end

  // ===========================================================================
  // Beats
  // ===========================================================================

  logic [63:0] frame_head;
  logic [63:0] descriptor_beat [4];
  logic [63:0] trailer_beat [4];
  logic [63:0] beat_data;
  logic        data_clk;

  assign frame_head = {48'd0, frame_info.frame_number, frame_info.camera_id, 6'd0};

  assign descriptor_beat[0] = frame_head | {6'd0, rec_data.max_height, rec_data.cells, rec_data.points, 10'd0, rec_label};
  assign descriptor_beat[1] = {hold_sum_rc, 2'd0, hold_col_max, 2'd0, hold_col_min, 1'd0, hold_row_max, 1'd0, hold_row_min};
  assign descriptor_beat[2] = {7'd0, hold_sum_c, 6'd0, hold_sum_r};
  assign descriptor_beat[3] = {hold_sum_c2, hold_sum_r2};

  assign trailer_beat[0] = frame_head | {37'd0, flags, 1'd0, sent, 16'd0};
  assign trailer_beat[1] = {8'd0, frame_info.points_binned, 4'd0, frame_info.lines, 4'd0, unlabeled};
  assign trailer_beat[2] = {8'd0, frame_info.beats_past_width, 8'd0, frame_info.pixels};
  assign trailer_beat[3] = '0;

  always_comb begin
    if (start_descriptor) begin
      beat_data = descriptor_beat[0];
    end else if (start_trailer) begin
      beat_data = trailer_beat[0];
    end else if (trailer) begin
      beat_data = trailer_beat[beat];
    end else begin
      beat_data = descriptor_beat[beat];
    end
  end

  // The stream's side flags are reset so that they are never unknown.
  pcl_clock_gate u_cg_data (
    .clk         (unit_clk),
    .enable      (load || rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    m_axis_tdata <= beat_data;
    if (rst) begin
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tuser <= start_trailer || (trailer && !start_descriptor);
      m_axis_tlast <= next_beat && (beat == 2'd3);
    end
  end

  // ===========================================================================
  // Unit clock enable
  // ===========================================================================

  // m_axis_tready matters only while m_axis_tvalid is high.
  assign unit_enable = rst
                     || rec_valid
                     || resolve_done
                     || resolved
                     || busy
                     || m_axis_tvalid
                     || trailer_done;

endmodule
