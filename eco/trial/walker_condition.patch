--- a/rtl/tile_walker.sv
+++ b/rtl/tile_walker.sv
@@ -286,6 +286,14 @@
   assign st_fall = fall;
   assign busy = cur_valid | head_valid | pass_start_q | err_bbox;
 
+  // STEEP PLANES
+  // A slope outside -2^22 to 2^22 - 1 (bits 23 and 22 differ) blocks the summary, and every
+  // tile of the primitive survives. The tiler clamps a slope that overflows the field instead
+  // of setting no_cull, and a clamped plane does not bound its primitive.
+  logic plane_steep;
+
+  assign plane_steep = (r_dzdx[23] ^ r_dzdx[22]) | (r_dzdy[23] ^ r_dzdy[22]);
+
   // OUTPUTS
   assign win_row = w_row;
   assign win_col = w_col;
@@ -310,7 +318,7 @@
   assign plane_epoch = cur_epoch;
   assign plane_greater = r_func[2];
   assign plane_or_equal = r_func[1];
-  assign plane_blocked = r_func[2] ? fall : rise;
+  assign plane_blocked = plane_steep | (r_func[2] ? fall : rise);
 
   assign tok_valid = issue;
   assign tok_last = w_last;
