--- a/rtl/cull_regs.sv
+++ b/rtl/cull_regs.sv
@@ -64,7 +64,7 @@
       tests_q <= cfg_count_hold ? 3'd0 : ev_tests;
       culls_q <= cfg_count_hold ? 3'd0 : ev_culls;
       stall_q <= ev_stall & !cfg_count_hold;
-      reload_q <= ev_reload & !cfg_count_hold;
+      reload_q <= 1'b0;
       errors_q <= {err_stale, err_bbox, err_last, err_foreign};
     end
   end
