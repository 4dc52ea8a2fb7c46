# ==============================================================================
# rtl.patch
# Drill: RTL of revision 0x02 and the trailer's line error
# ==============================================================================

diff -ru a/rtl/pcl_frame_ctrl.sv b/rtl/pcl_frame_ctrl.sv
--- a/rtl/pcl_frame_ctrl.sv
+++ b/rtl/pcl_frame_ctrl.sv
@@ -167,12 +167,14 @@
     .gated_clk   (clk_frame_info)
   );
 
+  // A truncated frame also reports a line error, since a new start of frame
+  // cuts its last line short.
   always_ff @(posedge clk_frame_info) begin
     frame_info.camera_id        <= camera_id;
     frame_info.frame_number     <= frame_number;
     frame_info.min_points       <= min_points;
     frame_info.truncated        <= frame_truncated;
-    frame_info.line_error       <= line_error;
+    frame_info.line_error       <= line_error || frame_truncated;
     frame_info.lines            <= lines;
     frame_info.pixels           <= pixels;
     frame_info.points_binned    <= points_binned;
diff -ru a/rtl/pcl_regs.sv b/rtl/pcl_regs.sv
--- a/rtl/pcl_regs.sv
+++ b/rtl/pcl_regs.sv
@@ -68,7 +68,7 @@
   localparam logic [2:0]  FIELD_PLANE_Z  = 3'd4;
 
   localparam logic [23:0] ID_NAME        = 24'h50434C;
-  localparam logic [7:0]  REVISION       = 8'h01;
+  localparam logic [7:0]  REVISION       = 8'h02;
 
   // ===========================================================================
   // Revision
