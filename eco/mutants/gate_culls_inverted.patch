--- a/rtl/cull_regs.sv
+++ b/rtl/cull_regs.sv
@@ -62,7 +62,7 @@
     end else begin
       record_q <= ev_record & !cfg_count_hold;
       tests_q <= cfg_count_hold ? 3'd0 : ev_tests;
-      culls_q <= cfg_count_hold ? 3'd0 : ev_culls;
+      culls_q <= cfg_count_hold ? ev_culls : 3'd0;
       stall_q <= ev_stall & !cfg_count_hold;
       reload_q <= ev_reload & !cfg_count_hold;
       errors_q <= {err_stale, err_bbox, err_last, err_foreign};
