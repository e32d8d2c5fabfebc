--- a/rtl/cull_regs.sv
+++ b/rtl/cull_regs.sv
@@ -61,7 +61,7 @@
       errors_q <= 4'd0;
     end else begin
       record_q <= ev_record & !cfg_count_hold;
-      tests_q <= cfg_count_hold ? 3'd0 : ev_tests;
+      tests_q <= cfg_count_hold ? ev_tests : 3'd0;
       culls_q <= cfg_count_hold ? 3'd0 : ev_culls;
       stall_q <= ev_stall & !cfg_count_hold;
       reload_q <= ev_reload & !cfg_count_hold;
