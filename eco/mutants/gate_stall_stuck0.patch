--- a/rtl/cull_regs.sv
+++ b/rtl/cull_regs.sv
@@ -63,7 +63,7 @@
       record_q <= ev_record & !cfg_count_hold;
       tests_q <= cfg_count_hold ? 3'd0 : ev_tests;
       culls_q <= cfg_count_hold ? 3'd0 : ev_culls;
-      stall_q <= ev_stall & !cfg_count_hold;
+      stall_q <= ev_stall;
       reload_q <= ev_reload & !cfg_count_hold;
       errors_q <= {err_stale, err_bbox, err_last, err_foreign};
     end
