// =============================================================================
// pcl_record.sv
// Record read-merge-write and label resolution
// =============================================================================

module pcl_record
  import pcl_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // pass
  input  logic         pass_start,
  input  logic         pass_done,
  input  logic [6:0]   labels_used,

  // updates from the labeler
  input  logic         upd_valid,
  input  logic [5:0]   upd_label,
  /* verilator lint_off UNUSEDSIGNAL */
  input  record_t      upd_stats,
  /* verilator lint_on UNUSEDSIGNAL */

  // equivalence table read
  output logic [5:0]   tbl_addr,
  input  logic [5:0]   tbl_root,

  // record banks
  output logic         rb_read_enable,
  output logic [5:0]   rb_read_addr,
  output logic         rb_write_enable,
  output logic [5:0]   rb_write_addr,
  output logic [255:0] rb_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] rb_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // root records
  output logic         rec_valid,
  output logic [5:0]   rec_label,
  output record_t      rec_data,
  input  logic         rec_ready,
  output logic         resolve_done
);

  // The spare bits of a record are never stored.
  localparam int FIELDS = $bits(record_t) - $bits(upd_stats.spare);

  // Every operation reads one record in the issue stage and sees its data in
  // the data stage. Updates and folds merge into that record and write it
  // back from the write stage. Fetches only read: a fetched root goes to the
  // output, and a fetched non-root label is folded into its root next.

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
  // Resolution sequence
  // ===========================================================================

  logic       resolving;
  logic       resolve_wait;
  logic [5:0] resolve_label;
  logic       resolve_clk;
  logic       is_root;
  logic       issue_update;
  logic       issue_fold;
  logic       issue_fetch;
  logic       output_free;

  // Data stage registers, used here by the issue decision
  logic       data_valid;
  logic       data_write;
  logic       data_send;
  logic       data_fold;
  logic [5:0] data_label;
  logic [5:0] data_root;

  assign tbl_addr = resolve_label;
  assign is_root  = (tbl_root == resolve_label);

  // A root may only be fetched when the output register is certain to be
  // free by the time its data arrives.
  assign output_free  = !rec_valid && !(data_valid && data_send);
  assign issue_update = upd_valid;
  assign issue_fold   = data_valid && data_fold;
  assign issue_fetch  = resolving && !issue_fold && (!is_root || output_free);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      resolving    <= 1'b0;
      resolve_wait <= 1'b0;
      resolve_done <= 1'b0;
    end else begin
      resolve_done <= 1'b0;
      if (pass_done) begin
        resolving    <= (labels_used != 7'd0);
        resolve_done <= (labels_used == 7'd0);
      end else if (issue_fetch && (resolve_label == 6'd0)) begin
        resolving    <= 1'b0;
        resolve_wait <= 1'b1;
      end else if (resolve_wait && rec_valid && rec_ready && (rec_label == 6'd0)) begin
        resolve_wait <= 1'b0;
        resolve_done <= 1'b1;
      end
    end
  end

  pcl_clock_gate u_cg_resolve (
    .clk         (unit_clk),
    .enable      (pass_done || issue_fetch),
    .test_enable (scan_en),
    .gated_clk   (resolve_clk)
  );

  always_ff @(posedge resolve_clk) begin
    resolve_label <= pass_done ? 6'(labels_used - 7'd1) : resolve_label - 6'd1;
  end

  // ===========================================================================
  // Issue stage
  // ===========================================================================

  logic       issue_valid;
  logic       issue_write;
  logic [5:0] issue_label;
  logic       issue_first;
  logic       issue_hit_write;
  logic       issue_hit_last;
  logic       write_valid;
  logic [5:0] write_label;

  // first update of a label in this pass
  logic [LABELS-1:0] written;
  logic              written_clk;

  pcl_clock_gate u_cg_written (
    .clk         (unit_clk),
    .enable      (pass_start || issue_update),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    for (int label = 0; label < LABELS; label++) begin
      written[label] <= !pass_start && (written[label] || (upd_label == 6'(label)));
    end
  end

  assign issue_valid = issue_update || issue_fold || issue_fetch;
  assign issue_write = issue_update || issue_fold;
  assign issue_first = issue_update && !written[upd_label];

  always_comb begin
    issue_label = resolve_label;
    if (issue_update) begin
      issue_label = upd_label;
    end else if (issue_fold) begin
      issue_label = data_root;
    end
  end

  // A record that the data stage is merging is written only after this read
  // samples, and the write stage writes its record at the same edge as this
  // read, which the macro leaves undefined. Both are therefore taken from
  // registers: the write register, or a copy of it kept for one cycle.
  assign issue_hit_write = data_valid && data_write && (data_label == issue_label);
  assign issue_hit_last  = write_valid && (write_label == issue_label);

  assign rb_read_enable = issue_valid && !issue_first;

  // The read address pins cost power on every toggle, so they change only on
  // edges that read: between reads they keep the last read's address.
  logic [5:0] read_addr_last;
  logic       read_addr_clk;

  pcl_clock_gate u_cg_read_addr (
    .clk         (unit_clk),
    .enable      (rst || rb_read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_addr_clk)
  );

  always_ff @(posedge read_addr_clk) begin
    read_addr_last <= rst ? 6'd0 : issue_label;
  end

  assign rb_read_addr = rb_read_enable ? issue_label : read_addr_last;

  // ===========================================================================
  // Data stage
  // ===========================================================================

  logic              data_first;
  logic              data_hit_write;
  logic              data_hit_last;
  logic [FIELDS-1:0] data_fields;
  record_t           data_stats;
  logic              data_clk;
  logic              data_stats_clk;
  logic [FIELDS-1:0] write_fields;
  logic [FIELDS-1:0] last_fields;
  record_t           write_data;
  record_t           last_data;
  /* verilator lint_off UNUSEDSIGNAL */
  record_t           base;
  record_t           merged;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_send  <= 1'b0;
      data_fold  <= 1'b0;
    end else begin
      data_valid <= issue_valid;
      data_write <= issue_write;
      data_send  <= issue_fetch && is_root;
      data_fold  <= issue_fetch && !is_root;
    end
  end

  pcl_clock_gate u_cg_data (
    .clk         (unit_clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_label     <= issue_label;
    data_root      <= tbl_root;
    data_first     <= issue_first;
    data_hit_write <= issue_hit_write;
    data_hit_last  <= issue_hit_last;
  end

  pcl_clock_gate u_cg_data_stats (
    .clk         (unit_clk),
    .enable      (issue_write),
    .test_enable (scan_en),
    .gated_clk   (data_stats_clk)
  );

  always_ff @(posedge data_stats_clk) begin
    data_fields <= issue_update ? upd_stats[FIELDS-1:0] : base[FIELDS-1:0];
  end

  assign data_stats = record_t'(data_fields);

  always_comb begin
    if (data_hit_write) begin
      base = write_data;
    end else if (data_hit_last) begin
      base = last_data;
    end else begin
      base = record_t'(rb_read_data[FIELDS-1:0]);
    end
  end

  // merge
  always_comb begin
    merged            = '0;
    merged.points     = base.points + data_stats.points;
    merged.cells      = base.cells + data_stats.cells;
    merged.row_min    = (data_stats.row_min < base.row_min) ? data_stats.row_min : base.row_min;
    merged.row_max    = (data_stats.row_max > base.row_max) ? data_stats.row_max : base.row_max;
    merged.col_min    = (data_stats.col_min < base.col_min) ? data_stats.col_min : base.col_min;
    merged.col_max    = (data_stats.col_max > base.col_max) ? data_stats.col_max : base.col_max;
    merged.max_height = (data_stats.max_height > base.max_height) ? data_stats.max_height : base.max_height;
    merged.sum_r      = base.sum_r + data_stats.sum_r;
    merged.sum_c      = base.sum_c + data_stats.sum_c;
    merged.sum_r2     = base.sum_r2 + data_stats.sum_r2;
    merged.sum_c2     = base.sum_c2 + data_stats.sum_c2;
    merged.sum_rc     = base.sum_rc + data_stats.sum_rc;
    if (data_first) begin
      merged = data_stats;
    end
  end

  // ===========================================================================
  // Write stage
  // ===========================================================================

  logic write_clk;
  logic last_clk;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= data_valid && data_write;
    end
  end

  pcl_clock_gate u_cg_write (
    .clk         (unit_clk),
    .enable      (data_valid && data_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_label  <= data_label;
    write_fields <= merged[FIELDS-1:0];
  end

  assign write_data = record_t'(write_fields);

  assign rb_write_enable = write_valid;
  assign rb_write_addr   = write_label;
  assign rb_write_data   = write_data;

  // The last written record is kept only when the read in the issue stage
  // needs it.
  pcl_clock_gate u_cg_last (
    .clk         (unit_clk),
    .enable      (issue_valid && issue_hit_last),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_fields <= write_fields;
  end

  assign last_data = record_t'(last_fields);

  // ===========================================================================
  // Root record output
  // ===========================================================================

  logic              output_clk;
  logic [FIELDS-1:0] output_fields;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else if (data_valid && data_send) begin
      rec_valid <= 1'b1;
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  pcl_clock_gate u_cg_output (
    .clk         (unit_clk),
    .enable      (data_valid && data_send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rec_label     <= data_label;
    output_fields <= base[FIELDS-1:0];
  end

  assign rec_data = record_t'(output_fields);

  // ===========================================================================
  // Unit clock enable
  // ===========================================================================

  assign unit_enable = rst
                     || pass_start
                     || pass_done
                     || upd_valid
                     || resolving
                     || resolve_wait
                     || resolve_done
                     || data_valid
                     || write_valid
                     || rec_valid;

endmodule
