// =============================================================================
// pcl_labeler.sv
// Block scan, label row buffer and equivalence table
// =============================================================================

module pcl_labeler
  import pcl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // pass control
  input  logic                    pass_start,
  output logic                    pass_done,

  // grid access
  output logic [BANKS-1:0]        lb_valid,
  output logic [BANKS-1:0]        lb_write,
  output logic [BANKS-1:0][7:0]   lb_addr,
  output logic [BANKS-1:0][127:0] lb_wdata,
  input  logic [BANKS-1:0]        lb_rvalid,
  input  logic [BANKS-1:0][127:0] lb_rdata,

  // record updates
  output logic                    upd_valid,
  output logic [5:0]              upd_label,
  output record_t                 upd_stats,

  // pass results
  output logic [6:0]              labels_used,
  output logic [11:0]             unlabeled,
  output logic                    overflow,

  // equivalence table read
  input  logic [5:0]              tbl_addr,
  output logic [5:0]              tbl_root
);

  localparam int BLOCK_COLUMNS = GRID_COLS / 2;
  localparam int GROUPS        = GRID_ROWS * GRID_COLS / 4;

  // Sources of the join and merge vectors
  localparam int SOURCES     = 3;
  localparam int WEST        = 0;
  localparam int NORTH_LEFT  = 1;
  localparam int NORTH_RIGHT = 2;

  typedef struct packed {
    logic [5:0] label;
    logic       south_west;
    logic       south_east;
  } north_t;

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
  // Grid fetch and clear
  // ===========================================================================

  // The fetch count is {block row, bank, half, write, bottom}. Every pair of
  // words takes four cycles of its bank: top read, bottom read, then a zero
  // write to each, so the grid is empty behind the scan.
  logic        fetch_active;
  logic [10:0] fetch_count;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
      fetch_count  <= '0;
    end else if (pass_start) begin
      fetch_active <= 1'b1;
      fetch_count  <= '0;
    end else if (fetch_active) begin
      fetch_active <= (fetch_count != 11'(GROUPS - 1));
      fetch_count  <= fetch_count + 11'd1;
    end
  end

  // request registers
  logic [BANKS-1:0] request_valid;
  logic             request_write;
  logic [7:0]       request_addr;
  logic             request_clk;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      request_valid <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        request_valid[bank] <= fetch_active && (fetch_count[4:3] == 2'(bank));
      end
    end
  end

  pcl_clock_gate u_cg_request (
    .clk         (unit_clk),
    .enable      (fetch_active),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= fetch_count[1];
    request_addr  <= {fetch_count[10:5], fetch_count[0], fetch_count[2]};
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_request
    assign lb_valid[bank] = request_valid[bank];
    assign lb_write[bank] = request_write;
    assign lb_addr[bank]  = request_addr;
    assign lb_wdata[bank] = '0;
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  logic [127:0] arrival_data;
  logic         arrival;
  logic         expect_bottom;
  logic         top_arrival;
  logic         bottom_arrival;

  always_comb begin
    arrival_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      arrival_data = arrival_data | ({128{lb_rvalid[bank]}} & lb_rdata[bank]);
    end
  end

  assign arrival        = |lb_rvalid;
  assign top_arrival    = arrival && !expect_bottom;
  assign bottom_arrival = arrival && expect_bottom;

  always_ff @(posedge unit_clk) begin
    if (rst || pass_start) begin
      expect_bottom <= 1'b0;
    end else if (arrival) begin
      expect_bottom <= !expect_bottom;
    end
  end

  // The top word arrives while the last block of the previous pair still
  // needs cells 6 and 7 of the old top word, so those two cells wait in a
  // hold register and move with the bottom word.
  logic [95:0]  top_low;
  logic [31:0]  top_hold;
  logic [31:0]  top_high;
  logic [127:0] bottom_word;
  logic         top_clk;
  logic         bottom_clk;

  pcl_clock_gate u_cg_top (
    .clk         (unit_clk),
    .enable      (top_arrival),
    .test_enable (scan_en),
    .gated_clk   (top_clk)
  );

  always_ff @(posedge top_clk) begin
    top_low  <= arrival_data[95:0];
    top_hold <= arrival_data[127:96];
  end

  pcl_clock_gate u_cg_bottom (
    .clk         (unit_clk),
    .enable      (bottom_arrival),
    .test_enable (scan_en),
    .gated_clk   (bottom_clk)
  );

  always_ff @(posedge bottom_clk) begin
    top_high    <= top_hold;
    bottom_word <= arrival_data;
  end

  // ===========================================================================
  // Scan position
  // ===========================================================================

  // The group count is {block row, block column}.
  logic        scan_active;
  logic        scan_next;
  logic [10:0] group;
  logic [5:0]  block_row;
  logic [4:0]  column;
  logic [1:0]  quad;
  logic [4:0]  next_column;

  assign block_row   = group[10:5];
  assign column      = group[4:0];
  assign quad        = group[1:0];
  assign scan_next   = scan_active ? (group != 11'(GROUPS - 1)) : bottom_arrival;
  assign next_column = scan_active ? column + 5'd1 : 5'd0;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      scan_active <= 1'b0;
      group       <= '0;
    end else begin
      scan_active <= scan_next;
      if (scan_active) begin
        group <= group + 11'd1;
      end
    end
  end

  // ===========================================================================
  // Group cells
  // ===========================================================================

  logic [127:0] top_word;
  logic [15:0]  cell_nw;
  logic [15:0]  cell_ne;
  logic [15:0]  cell_sw;
  logic [15:0]  cell_se;
  logic         occupied_nw;
  logic         occupied_ne;
  logic         occupied_sw;
  logic         occupied_se;
  logic         occupied;

  assign top_word = {top_high, top_low};
  assign cell_nw  = top_word[32*quad +: 16];
  assign cell_ne  = top_word[32*quad+16 +: 16];
  assign cell_sw  = bottom_word[32*quad +: 16];
  assign cell_se  = bottom_word[32*quad+16 +: 16];

  assign occupied_nw = |cell_nw[5:0];
  assign occupied_ne = |cell_ne[5:0];
  assign occupied_sw = |cell_sw[5:0];
  assign occupied_se = |cell_se[5:0];
  assign occupied    = occupied_nw || occupied_ne || occupied_sw || occupied_se;

  // ===========================================================================
  // Label row buffer
  // ===========================================================================

  // One entry per block column holds the previous block row's label and
  // whether its labeled south cells are occupied. The window shifts along
  // the row and reads one new north-east entry per group. At the last block
  // column that read wraps to entry 0, which is the next row's north.
  north_t     row_buffer [BLOCK_COLUMNS];
  logic [5:0] north_west_label;
  logic       north_west_south_east;
  north_t     north;
  north_t     north_east;
  logic       window_clk;

  pcl_clock_gate u_cg_window (
    .clk         (unit_clk),
    .enable      (scan_next),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    north_east            <= row_buffer[next_column + 5'd1];
    north                 <= north_east;
    north_west_label      <= north.label;
    north_west_south_east <= north.south_east;
  end

  // ===========================================================================
  // Joins
  // ===========================================================================

  logic               first_row;
  logic               first_column;
  logic               last_column;
  logic               join_north_west;
  logic               join_north;
  logic               join_north_east;
  logic [SOURCES-1:0] join_found;
  logic [5:0]         label_left;
  logic [5:0]         label_right;
  logic               west_east_occupied;

  assign first_row    = (block_row == 6'd0);
  assign first_column = (column == 5'd0);
  assign last_column  = (column == 5'(BLOCK_COLUMNS - 1));

  assign join_north_west = !first_row && !first_column && north_west_south_east && occupied_nw;
  assign join_north      = !first_row && (north.south_west || north.south_east) && (occupied_nw || occupied_ne);
  assign join_north_east = !first_row && !last_column && north_east.south_west && occupied_ne;

  // When the north block is joined together with a diagonal one, its
  // occupied south cell touches that block's, or else the other diagonal
  // block is not joined. Two lookups, each of a diagonal block or else the
  // north block, therefore find every root of the row above.
  assign label_left  = join_north_west ? north_west_label : north.label;
  assign label_right = join_north_east ? north_east.label : north.label;

  // The west group's label is only known one stage later, so its own
  // labeled flag is applied in the lookup stage.
  assign join_found[WEST]        = !first_column && west_east_occupied && (occupied_nw || occupied_sw);
  assign join_found[NORTH_LEFT]  = join_north_west || join_north;
  assign join_found[NORTH_RIGHT] = join_north_east || join_north;

  // ===========================================================================
  // Lookup stage
  // ===========================================================================

  logic                               lookup_valid;
  logic                               lookup_occupied;
  logic                               lookup_last;
  logic [SOURCES-1:0]                 lookup_join;
  logic [NORTH_RIGHT:NORTH_LEFT][5:0] lookup_label;
  logic                               lookup_north_east;
  logic                               lookup_south_west;
  logic                               lookup_south_east;
  logic [4:0]                         lookup_column;
  logic                               lookup_clk;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_last  <= 1'b0;
    end else begin
      lookup_valid <= scan_active;
      lookup_last  <= scan_active && (group == 11'(GROUPS - 1));
    end
  end

  pcl_clock_gate u_cg_lookup (
    .clk         (unit_clk),
    .enable      (scan_active),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_occupied           <= occupied;
    lookup_join               <= join_found;
    lookup_label[NORTH_LEFT]  <= label_left;
    lookup_label[NORTH_RIGHT] <= label_right;
    lookup_north_east         <= occupied_ne;
    lookup_south_west         <= occupied_sw;
    lookup_south_east         <= occupied_se;
    lookup_column             <= column;
  end

  assign west_east_occupied = lookup_valid && (lookup_north_east || lookup_south_east);

  // Merge stage registers, used here by the bypass
  logic                    merge_labeled;
  logic [SOURCES-1:0]      merge_join;
  logic [5:0]              merge_label;
  logic [SOURCES-1:0][5:0] merge_root;

  // equivalence table
  logic [5:0] table_root [LABELS];

  // Roots of the neighbours. The table holds every merge up to the group
  // before last, and the previous group's merge is taken through the bypass.
  // The west neighbour is the previous group, whose label is already a root.
  logic [SOURCES-1:0]      join_now;
  logic [SOURCES-1:0][5:0] root;

  assign join_now[WEST]        = lookup_join[WEST] && merge_labeled;
  assign join_now[NORTH_LEFT]  = lookup_join[NORTH_LEFT];
  assign join_now[NORTH_RIGHT] = lookup_join[NORTH_RIGHT];

  assign root[WEST] = merge_label;

  for (genvar side = NORTH_LEFT; side <= NORTH_RIGHT; side++) begin : g_lookup
    logic [5:0]         stored;
    logic [SOURCES-1:0] bypass_hit;

    assign stored = table_root[lookup_label[side]];

    for (genvar source = 0; source < SOURCES; source++) begin : g_bypass
      assign bypass_hit[source] = merge_join[source] && (stored == merge_root[source]);
    end

    assign root[side] = (|bypass_hit) ? merge_label : stored;
  end

  // Lowest joined root. Every pair is compared at once to keep the loop
  // to one comparator and one select.
  logic [SOURCES-1:0][6:0] key;
  logic [SOURCES-1:0]      lowest;
  logic [6:0]              lowest_key;
  logic                    any_join;
  logic [5:0]              merged_root;

  for (genvar source = 0; source < SOURCES; source++) begin : g_key
    assign key[source] = join_now[source] ? {1'b0, root[source]} : 7'd64;
  end

  assign lowest[0] = (key[0] <= key[1]) && (key[0] <= key[2]);
  assign lowest[1] = (key[1] <  key[0]) && (key[1] <= key[2]);
  assign lowest[2] = (key[2] <  key[0]) && (key[2] <  key[1]);

  always_comb begin
    lowest_key = '0;
    for (int source = 0; source < SOURCES; source++) begin
      lowest_key = lowest_key | ({7{lowest[source]}} & key[source]);
    end
  end

  assign any_join    = !lowest_key[6];
  assign merged_root = lowest_key[5:0];

  // new labels
  logic [6:0]  next_label;
  logic        labels_left;
  logic        take_new;
  logic        left_out;
  logic        group_labeled;
  logic [5:0]  group_label;

  assign labels_left   = !next_label[6];
  assign take_new      = lookup_valid && lookup_occupied && !any_join && labels_left;
  assign left_out      = lookup_valid && lookup_occupied && !any_join && !labels_left;
  assign group_labeled = lookup_valid && lookup_occupied && (any_join || labels_left);
  assign group_label   = any_join ? merged_root : next_label[5:0];

  always_ff @(posedge unit_clk) begin
    if (rst || pass_start) begin
      next_label <= '0;
      unlabeled  <= '0;
    end else begin
      if (take_new) begin
        next_label <= next_label + 7'd1;
      end
      if (left_out) begin
        unlabeled <= unlabeled + 12'd1;
      end
    end
  end

  assign labels_used = next_label;
  assign overflow    = |unlabeled;

  // ===========================================================================
  // Merge stage
  // ===========================================================================

  // The table rewrite and the row buffer take their own copy of the merge
  // registers, so that their fan-out of about a hundred stays off the
  // lookup loop, which reads the merge registers through the bypass.
  logic                    merge_valid;
  logic                    merge_last;
  logic                    merge_south_west;
  logic                    merge_south_east;
  logic [4:0]              merge_column;
  logic [SOURCES-1:0]      rewrite_join;
  logic [5:0]              rewrite_label;
  logic [SOURCES-1:0][5:0] rewrite_root;
  logic                    merge_clk;
  logic                    merge_label_clk;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      merge_valid   <= 1'b0;
      merge_last    <= 1'b0;
      merge_labeled <= 1'b0;
      merge_join    <= '0;
      rewrite_join  <= '0;
    end else begin
      merge_valid   <= lookup_valid;
      merge_last    <= lookup_last;
      merge_labeled <= group_labeled;
      merge_join    <= join_now & {SOURCES{lookup_valid}};
      rewrite_join  <= join_now & {SOURCES{lookup_valid}};
    end
  end

  pcl_clock_gate u_cg_merge (
    .clk         (unit_clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_south_west <= lookup_south_west && group_labeled;
    merge_south_east <= lookup_south_east && group_labeled;
    merge_column     <= lookup_column;
  end

  pcl_clock_gate u_cg_merge_label (
    .clk         (unit_clk),
    .enable      (lookup_valid && lookup_occupied),
    .test_enable (scan_en),
    .gated_clk   (merge_label_clk)
  );

  always_ff @(posedge merge_label_clk) begin
    merge_label   <= group_label;
    merge_root    <= root;
    rewrite_label <= group_label;
    rewrite_root  <= root;
  end

  // Table rewrite. Every entry that names one of the merged roots takes
  // the lowest, so the table stays flat. A pass starts from identity.
  for (genvar entry = 0; entry < LABELS; entry++) begin : g_table
    logic [SOURCES-1:0] match;
    logic [5:0]         stored;
    logic               table_clk;

    for (genvar source = 0; source < SOURCES; source++) begin : g_match
      assign match[source] = rewrite_join[source] && (table_root[entry] == rewrite_root[source]);
    end

    pcl_clock_gate u_cg_table (
      .clk         (unit_clk),
      .enable      (pass_start || (|match)),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
      stored <= pass_start ? 6'(entry) : rewrite_label;
    end

    assign table_root[entry] = stored;
  end

  assign tbl_root = table_root[tbl_addr];

  // row buffer write
  for (genvar entry = 0; entry < BLOCK_COLUMNS; entry++) begin : g_row
    north_t stored;
    logic   row_clk;

    pcl_clock_gate u_cg_row (
      .clk         (unit_clk),
      .enable      (merge_valid && (merge_column == 5'(entry))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored <= '{label: rewrite_label, south_west: merge_south_west, south_east: merge_south_east};
    end

    assign row_buffer[entry] = stored;
  end

  // ===========================================================================
  // Group statistics
  // ===========================================================================

  // With r and c the block's top row and left column and n the cell counts,
  //   sum_r  = N r + n_bottom          sum_r2 = r (sum_r + n_bottom) + n_bottom
  //   sum_c  = N c + n_right           sum_c2 = c (sum_c + n_right) + n_right
  //   sum_rc = r sum_c + c n_bottom + n_se
  // so each stage needs only one short multiplier per moment.
  logic [7:0] points;
  logic [6:0] points_bottom;
  logic [6:0] points_right;
  logic [2:0] cells;

  assign points        = 8'(cell_nw[5:0]) + 8'(cell_ne[5:0]) + 8'(cell_sw[5:0]) + 8'(cell_se[5:0]);
  assign points_bottom = 7'(cell_sw[5:0]) + 7'(cell_se[5:0]);
  assign points_right  = 7'(cell_ne[5:0]) + 7'(cell_se[5:0]);
  assign cells         = 3'(occupied_nw) + 3'(occupied_ne) + 3'(occupied_sw) + 3'(occupied_se);

  // The height of an empty cell is masked.
  logic [9:0] height_nw;
  logic [9:0] height_ne;
  logic [9:0] height_sw;
  logic [9:0] height_se;
  logic [9:0] height_top;
  logic [9:0] height_bottom;
  logic [9:0] height;

  assign height_nw     = occupied_nw ? cell_nw[15:6] : 10'd0;
  assign height_ne     = occupied_ne ? cell_ne[15:6] : 10'd0;
  assign height_sw     = occupied_sw ? cell_sw[15:6] : 10'd0;
  assign height_se     = occupied_se ? cell_se[15:6] : 10'd0;
  assign height_top    = (height_nw > height_ne) ? height_nw : height_ne;
  assign height_bottom = (height_sw > height_se) ? height_sw : height_se;
  assign height        = (height_top > height_bottom) ? height_top : height_bottom;

  // counts, with the lookup stage
  logic [7:0] count_points;
  logic [6:0] count_bottom;
  logic [6:0] count_right;
  logic [5:0] count_corner;
  logic [2:0] count_cells;
  logic [9:0] count_height;
  logic [6:0] count_row_min;
  logic [6:0] count_row_max;
  logic [5:0] count_col_min;
  logic [5:0] count_col_max;
  logic       count_clk;

  pcl_clock_gate u_cg_count (
    .clk         (unit_clk),
    .enable      (scan_active && occupied),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_points  <= points;
    count_bottom  <= points_bottom;
    count_right   <= points_right;
    count_corner  <= cell_se[5:0];
    count_cells   <= cells;
    count_height  <= height;
    count_row_min <= {block_row, !(occupied_nw || occupied_ne)};
    count_row_max <= {block_row, occupied_sw || occupied_se};
    count_col_min <= {column, !(occupied_nw || occupied_sw)};
    count_col_max <= {column, occupied_ne || occupied_se};
  end

  logic [6:0]  count_top_row;
  logic [5:0]  count_left_col;
  logic [14:0] row_product;
  logic [13:0] col_product;
  logic [14:0] sum_r;
  logic [14:0] sum_r_extra;
  logic [13:0] sum_c;
  logic [13:0] sum_c_extra;
  logic [12:0] mixed;

  assign count_top_row  = {count_row_min[6:1], 1'b0};
  assign count_left_col = {count_col_min[5:1], 1'b0};
  assign row_product    = 15'(count_points * count_top_row);
  assign col_product    = 14'(count_points * count_left_col);
  assign sum_r          = row_product + 15'(count_bottom);
  assign sum_r_extra    = row_product + 15'({count_bottom, 1'b0});
  assign sum_c          = col_product + 14'(count_right);
  assign sum_c_extra    = col_product + 14'({count_right, 1'b0});
  assign mixed          = 13'(count_left_col * count_bottom) + 13'(count_corner);

  // partial sums, with the merge stage
  logic [7:0]  partial_points;
  logic [2:0]  partial_cells;
  logic [9:0]  partial_height;
  logic [6:0]  partial_row_min;
  logic [6:0]  partial_row_max;
  logic [5:0]  partial_col_min;
  logic [5:0]  partial_col_max;
  logic [6:0]  partial_bottom;
  logic [6:0]  partial_right;
  logic [14:0] partial_sum_r;
  logic [14:0] partial_sum_r_extra;
  logic [13:0] partial_sum_c;
  logic [13:0] partial_sum_c_extra;
  logic [12:0] partial_mixed;
  logic        partial_clk;

  pcl_clock_gate u_cg_partial (
    .clk         (unit_clk),
    .enable      (lookup_valid && lookup_occupied),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_points      <= count_points;
    partial_cells       <= count_cells;
    partial_height      <= count_height;
    partial_row_min     <= count_row_min;
    partial_row_max     <= count_row_max;
    partial_col_min     <= count_col_min;
    partial_col_max     <= count_col_max;
    partial_bottom      <= count_bottom;
    partial_right       <= count_right;
    partial_sum_r       <= sum_r;
    partial_sum_r_extra <= sum_r_extra;
    partial_sum_c       <= sum_c;
    partial_sum_c_extra <= sum_c_extra;
    partial_mixed       <= mixed;
  end

  logic [6:0]  partial_top_row;
  logic [5:0]  partial_left_col;
  logic [21:0] sum_r2;
  logic [19:0] sum_c2;
  logic [20:0] sum_rc;

  assign partial_top_row  = {partial_row_min[6:1], 1'b0};
  assign partial_left_col = {partial_col_min[5:1], 1'b0};
  assign sum_r2           = 22'(partial_top_row * partial_sum_r_extra) + 22'(partial_bottom);
  assign sum_c2           = 20'(partial_left_col * partial_sum_c_extra) + 20'(partial_right);
  assign sum_rc           = 21'(partial_top_row * partial_sum_c) + 21'(partial_mixed);

  // ===========================================================================
  // Record update
  // ===========================================================================

  logic [7:0]  update_points;
  logic [2:0]  update_cells;
  logic [9:0]  update_height;
  logic [6:0]  update_row_min;
  logic [6:0]  update_row_max;
  logic [5:0]  update_col_min;
  logic [5:0]  update_col_max;
  logic [14:0] update_sum_r;
  logic [13:0] update_sum_c;
  logic [21:0] update_sum_r2;
  logic [19:0] update_sum_c2;
  logic [20:0] update_sum_rc;
  logic        update_clk;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      upd_valid <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      upd_valid <= merge_labeled;
      pass_done <= merge_last;
    end
  end

  pcl_clock_gate u_cg_update (
    .clk         (unit_clk),
    .enable      (merge_labeled),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    upd_label      <= rewrite_label;
    update_points  <= partial_points;
    update_cells   <= partial_cells;
    update_height  <= partial_height;
    update_row_min <= partial_row_min;
    update_row_max <= partial_row_max;
    update_col_min <= partial_col_min;
    update_col_max <= partial_col_max;
    update_sum_r   <= partial_sum_r;
    update_sum_c   <= partial_sum_c;
    update_sum_r2  <= sum_r2;
    update_sum_c2  <= sum_c2;
    update_sum_rc  <= sum_rc;
  end

  assign upd_stats = '{
    spare:      '0,
    sum_rc:     32'(update_sum_rc),
    sum_c2:     31'(update_sum_c2),
    sum_r2:     33'(update_sum_r2),
    sum_c:      25'(update_sum_c),
    sum_r:      26'(update_sum_r),
    max_height: update_height,
    col_max:    update_col_max,
    col_min:    update_col_min,
    row_max:    update_row_max,
    row_min:    update_row_min,
    cells:      13'(update_cells),
    points:     19'(update_points)
  };

  // ===========================================================================
  // Unit clock enable
  // ===========================================================================

  // The last and labeled flags and the join vectors of a stage are set only
  // with its valid, so the valids of the stages cover them.
  assign unit_enable = rst
                     || pass_start
                     || fetch_active
                     || (|request_valid)
                     || (|lb_rvalid)
                     || scan_active
                     || lookup_valid
                     || merge_valid
                     || upd_valid
                     || pass_done;

endmodule
