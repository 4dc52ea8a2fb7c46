// =============================================================================
// pcl_reproject.sv
// One reprojection lane, disparity to grid cell
// =============================================================================

module pcl_reproject
  import pcl_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_cfg_t frame_cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic       in_valid,
  input  pixel_t     in_pixel,

  output logic       out_valid,
  output logic       out_kept,
  output point_t     out_point,
  output logic       busy
);

  localparam int STAGES = 15;

  camera_t camera;

  assign camera = frame_cfg.camera;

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
  // Slot tracking
  // ---------------------------------------------------------------------------

  // valid follows every slot to the output at a fixed latency, and live clears
  // as soon as a filter drops the point. Stage k's data registers load only on
  // live[k-1], so a dropped point leaves the datapath behind it quiet.
  logic [STAGES:0] valid;
  logic [STAGES:0] live;
  logic [STAGES:1] passed;

  logic [11:0] disparity_floor;
  logic        pixel_accepted;

  assign disparity_floor = (frame_cfg.settings.disp_min == 12'd0) ? 12'd1 : frame_cfg.settings.disp_min;
  assign pixel_accepted  = (in_pixel.disparity >= disparity_floor)
                         & (in_pixel.confidence >= frame_cfg.settings.conf_min);

  assign valid[0] = in_valid;
  assign live[0]  = in_valid & pixel_accepted;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      valid[STAGES:1] <= '0;
      live[STAGES:1]  <= '0;
    end else begin
      valid[STAGES:1] <= valid[STAGES-1:0];
      live[STAGES:1]  <= live[STAGES-1:0] & passed;
    end
  end

  assign busy = |valid;

  // busy takes in in_valid, and live is never set without valid, so no flop
  // of the lane can change while busy is low.
  assign unit_enable = rst | busy;

  // ---------------------------------------------------------------------------
  // Stage clock gates
  // ---------------------------------------------------------------------------

  logic [STAGES:1] stage_clk;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage_gate
    pcl_clock_gate u_cg_stage (
      .clk         (unit_clk),
      .enable      (live[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // ---------------------------------------------------------------------------
  // Stage 1: leading one, normalization, image offsets
  // ---------------------------------------------------------------------------

  logic [3:0]         lead;
  logic [10:0]        normalized;
  logic [3:0]         s1_p;
  logic [10:0]        s1_mantissa;
  logic signed [12:0] s1_du;
  logic signed [12:0] s1_dv;

  always_comb begin
    lead = 4'd0;
    for (int position = 0; position < 12; position++) begin
      if (in_pixel.disparity[position]) begin
        lead = 4'(position);
      end
    end
  end

  assign normalized = 11'(in_pixel.disparity << (4'd11 - lead));

  always_ff @(posedge stage_clk[1]) begin
    s1_p        <= lead;
    s1_mantissa <= normalized;
    s1_du       <= $signed({1'b0, in_pixel.u}) - $signed({1'b0, camera.cx});
    s1_dv       <= $signed({1'b0, in_pixel.v}) - $signed({1'b0, camera.cy});
  end

  assign passed[1] = 1'b1;

  // ---------------------------------------------------------------------------
  // Stage 2: reciprocal seed
  // ---------------------------------------------------------------------------

  // SEED[i] = floor(2^21 / (2064 + 32 i)), from 1016 down to 514
  logic [9:0] seed_table [64];

  for (genvar index = 0; index < 64; index++) begin : g_seed
    localparam int unsigned SEED = (32'd1 << 21) / (32'd2064 + 32'd32 * index);
    assign seed_table[index] = 10'(SEED);
  end

  logic [9:0]         s2_seed;
  logic [10:0]        s2_mantissa;
  logic [3:0]         s2_p;
  logic signed [12:0] s2_du;
  logic signed [12:0] s2_dv;

  always_ff @(posedge stage_clk[2]) begin
    s2_seed     <= seed_table[s1_mantissa[10:5]];
    s2_mantissa <= s1_mantissa;
    s2_p        <= s1_p;
    s2_du       <= s1_du;
    s2_dv       <= s1_dv;
  end

  assign passed[2] = 1'b1;

  // ---------------------------------------------------------------------------
  // Stages 3 and 4: t = m * S, e = 2^22 - t
  // ---------------------------------------------------------------------------

  logic [11:0]        mantissa;
  logic [16:0]        s3_t_low;
  logic [16:0]        s3_t_high;
  logic [9:0]         s3_seed;
  logic [3:0]         s3_p;
  logic signed [12:0] s3_du;
  logic signed [12:0] s3_dv;

  assign mantissa = {1'b1, s2_mantissa};

  always_ff @(posedge stage_clk[3]) begin
    s3_t_low  <= 17'(mantissa) * 17'(s2_seed[4:0]);
    s3_t_high <= 17'(mantissa) * 17'(s2_seed[9:5]);
    s3_seed   <= s2_seed;
    s3_p      <= s2_p;
    s3_du     <= s2_du;
    s3_dv     <= s2_dv;
  end

  assign passed[3] = 1'b1;

  logic [21:0]        s4_e;
  logic [9:0]         s4_seed;
  logic [3:0]         s4_p;
  logic signed [12:0] s4_du;
  logic signed [12:0] s4_dv;

  always_ff @(posedge stage_clk[4]) begin
    s4_e    <= 22'(23'h40_0000 - {1'b0, s3_t_high, 5'd0} - {6'd0, s3_t_low});
    s4_seed <= s3_seed;
    s4_p    <= s3_p;
    s4_du   <= s3_du;
    s4_dv   <= s3_dv;
  end

  assign passed[4] = 1'b1;

  // ---------------------------------------------------------------------------
  // Stages 5 and 6: R = (S * e) >> 16
  // ---------------------------------------------------------------------------

  logic [9:0]         s5_r_low;
  logic [20:0]        s5_r_high;
  logic [3:0]         s5_p;
  logic signed [12:0] s5_du;
  logic signed [12:0] s5_dv;

  always_ff @(posedge stage_clk[5]) begin
    s5_r_low  <= 10'((21'(s4_seed) * 21'(s4_e[10:0])) >> 11);
    s5_r_high <= 21'(s4_seed) * 21'(s4_e[21:11]);
    s5_p      <= s4_p;
    s5_du     <= s4_du;
    s5_dv     <= s4_dv;
  end

  assign passed[5] = 1'b1;

  // The low product is kept from bit 11 only. Its lower bits cannot carry
  // across bit 16 once the last five bits of the sum are dropped.
  logic [14:0]        s6_r;
  logic [3:0]         s6_p;
  logic signed [12:0] s6_du;
  logic signed [12:0] s6_dv;

  always_ff @(posedge stage_clk[6]) begin
    s6_r  <= 15'((s5_r_high + 21'(s5_r_low)) >> 5);
    s6_p  <= s5_p;
    s6_du <= s5_du;
    s6_dv <= s5_dv;
  end

  assign passed[6] = 1'b1;

  // ---------------------------------------------------------------------------
  // Stages 7 and 8: FB * R with rounding, BR = (B * R) >> 8
  // ---------------------------------------------------------------------------

  logic [31:0]        s7_z_low;
  logic [30:0]        s7_z_high;
  logic [15:0]        s7_b_low;
  logic [22:0]        s7_b_high;
  logic [3:0]         s7_p;
  logic signed [12:0] s7_du;
  logic signed [12:0] s7_dv;

  always_ff @(posedge stage_clk[7]) begin
    s7_z_low  <= 32'(camera.focal_base) * 32'(s6_r[7:0]);
    s7_z_high <= 31'(camera.focal_base) * 31'(s6_r[14:8]);
    s7_b_low  <= 16'((24'(camera.base) * 24'(s6_r[7:0])) >> 8);
    s7_b_high <= 23'(camera.base) * 23'(s6_r[14:8]);
    s7_p      <= s6_p;
    s7_du     <= s6_du;
    s7_dv     <= s6_dv;
  end

  assign passed[7] = 1'b1;

  logic [39:0]        z_round;
  logic [28:0]        s8_z_full;
  logic [22:0]        s8_br;
  logic [3:0]         s8_p;
  logic signed [12:0] s8_du;
  logic signed [12:0] s8_dv;

  assign z_round = 40'd1 << (5'd10 + 5'(s7_p));

  always_ff @(posedge stage_clk[8]) begin
    s8_z_full <= 29'(({1'b0, s7_z_high, 8'd0} + {8'd0, s7_z_low} + z_round) >> 11);
    s8_br     <= s7_b_high + 23'(s7_b_low);
    s8_p      <= s7_p;
    s8_du     <= s7_du;
    s8_dv     <= s7_dv;
  end

  assign passed[8] = 1'b1;

  // ---------------------------------------------------------------------------
  // Stage 9: Z shift and range, du * BR and dv * BR products
  // ---------------------------------------------------------------------------

  logic [28:0]        z_shifted;
  logic [15:0]        s9_z;
  logic signed [24:0] s9_x_low;
  logic signed [24:0] s9_x_high;
  logic signed [24:0] s9_y_low;
  logic signed [24:0] s9_y_high;
  logic [3:0]         s9_p;

  assign z_shifted = s8_z_full >> s8_p;

  always_ff @(posedge stage_clk[9]) begin
    s9_z      <= z_shifted[15:0];
    s9_x_low  <= 25'(s8_du) * $signed({13'd0, s8_br[11:0]});
    s9_x_high <= 25'(s8_du) * $signed({14'd0, s8_br[22:12]});
    s9_y_low  <= 25'(s8_dv) * $signed({13'd0, s8_br[11:0]});
    s9_y_high <= 25'(s8_dv) * $signed({14'd0, s8_br[22:12]});
    s9_p      <= s8_p;
  end

  assign passed[9] = (z_shifted[28:16] == 13'd0);

  // ---------------------------------------------------------------------------
  // Stages 10 and 11: X and Y with rounding, shift and range
  // ---------------------------------------------------------------------------

  logic signed [35:0] xy_round;
  logic signed [32:0] s10_x_full;
  logic signed [32:0] s10_y_full;
  logic [15:0]        s10_z;
  logic [3:0]         s10_p;

  assign xy_round = 36'sd1 <<< (5'd2 + 5'(s9_p));

  always_ff @(posedge stage_clk[10]) begin
    s10_x_full <= 33'(((36'(s9_x_high) <<< 12) + 36'(s9_x_low) + xy_round) >>> 3);
    s10_y_full <= 33'(((36'(s9_y_high) <<< 12) + 36'(s9_y_low) + xy_round) >>> 3);
    s10_z      <= s9_z;
    s10_p      <= s9_p;
  end

  assign passed[10] = 1'b1;

  logic signed [32:0] x_shifted;
  logic signed [32:0] y_shifted;
  logic signed [15:0] s11_x;
  logic signed [15:0] s11_y;
  logic [15:0]        s11_z;

  assign x_shifted = s10_x_full >>> s10_p;
  assign y_shifted = s10_y_full >>> s10_p;

  always_ff @(posedge stage_clk[11]) begin
    s11_x <= x_shifted[15:0];
    s11_y <= y_shifted[15:0];
    s11_z <= s10_z;
  end

  assign passed[11] = ((x_shifted[32:15] == '0) | (x_shifted[32:15] == '1))
                    & ((y_shifted[32:15] == '0) | (y_shifted[32:15] == '1));

  // ---------------------------------------------------------------------------
  // Stage 12: plane products, grid cell
  // ---------------------------------------------------------------------------

  logic [15:0]        row_shifted;
  logic signed [15:0] column_shifted;
  logic signed [24:0] s12_hx_low;
  logic signed [23:0] s12_hx_high;
  logic signed [24:0] s12_hy_low;
  logic signed [23:0] s12_hy_high;
  logic signed [24:0] s12_hz_low;
  logic signed [24:0] s12_hz_high;
  logic [6:0]         s12_row;
  logic [5:0]         s12_column;

  assign row_shifted    = s11_z >> frame_cfg.settings.shift;
  assign column_shifted = s11_x >>> frame_cfg.settings.shift;

  always_ff @(posedge stage_clk[12]) begin
    s12_hx_low  <= 25'(camera.nx) * $signed({17'd0, s11_x[7:0]});
    s12_hx_high <= 24'(camera.nx) * 24'($signed(s11_x[15:8]));
    s12_hy_low  <= 25'(camera.ny) * $signed({17'd0, s11_y[7:0]});
    s12_hy_high <= 24'(camera.ny) * 24'($signed(s11_y[15:8]));
    s12_hz_low  <= 25'(camera.nz) * $signed({17'd0, s11_z[7:0]});
    s12_hz_high <= 25'(camera.nz) * $signed({17'd0, s11_z[15:8]});
    s12_row     <= row_shifted[6:0];
    s12_column  <= {~column_shifted[5], column_shifted[4:0]};
  end

  // column = (X >> s) + 32 must fall in 0 to 63
  assign passed[12] = (row_shifted[15:7] == 9'd0)
                    & ((column_shifted[15:5] == '0) | (column_shifted[15:5] == '1));

  // ---------------------------------------------------------------------------
  // Stages 13 and 14: height above the plane
  // ---------------------------------------------------------------------------

  logic signed [31:0] s13_px;
  logic signed [31:0] s13_py;
  logic signed [31:0] s13_pz;
  logic [6:0]         s13_row;
  logic [5:0]         s13_column;

  always_ff @(posedge stage_clk[13]) begin
    s13_px     <= (32'(s12_hx_high) <<< 8) + 32'(s12_hx_low);
    s13_py     <= (32'(s12_hy_high) <<< 8) + 32'(s12_hy_low);
    s13_pz     <= (32'(s12_hz_high) <<< 8) + 32'(s12_hz_low);
    s13_row    <= s12_row;
    s13_column <= s12_column;
  end

  assign passed[13] = 1'b1;

  // h0 joins the sum above the rounding bit. Its low 14 bits are zero, so the
  // floor of the shift is unchanged and the separate add of h0 is saved.
  logic signed [34:0] plane_offset;
  logic signed [20:0] s14_height;
  logic [6:0]         s14_row;
  logic [5:0]         s14_column;

  assign plane_offset = 35'($signed({camera.h0, 14'h2000}));

  always_ff @(posedge stage_clk[14]) begin
    s14_height <= 21'((35'(s13_px) + 35'(s13_py) + 35'(s13_pz) + plane_offset) >>> 14);
    s14_row    <= s13_row;
    s14_column <= s13_column;
  end

  assign passed[14] = 1'b1;

  // ---------------------------------------------------------------------------
  // Stage 15: height filters, height code
  // ---------------------------------------------------------------------------

  logic       height_in_range;
  logic       above_ground;
  logic       below_overhead;
  logic [9:0] height_code;

  assign height_in_range = (s14_height[20:15] == '0) | (s14_height[20:15] == '1);
  assign above_ground    = s14_height > 21'($signed(frame_cfg.settings.ground));
  assign below_overhead  = s14_height <= 21'($signed(frame_cfg.settings.overhead));

  always_comb begin
    if (s14_height[20]) begin
      height_code = 10'd0;
    end else if (s14_height[19:13] != 7'd0) begin
      height_code = 10'd1023;
    end else begin
      height_code = s14_height[12:3];
    end
  end

  assign passed[15] = height_in_range & above_ground & below_overhead;

  always_ff @(posedge stage_clk[15]) begin
    out_point.row   <= s14_row;
    out_point.col   <= s14_column;
    out_point.hcode <= height_code;
  end

  assign out_valid = valid[STAGES];
  assign out_kept  = live[STAGES];

endmodule
