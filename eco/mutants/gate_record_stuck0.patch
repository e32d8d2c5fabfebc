--- a/rtl/cull_regs.sv
+++ b/rtl/cull_regs.sv
@@ -60,7 +60,7 @@
       reload_q <= 1'b0;
       errors_q <= 4'd0;
     end else begin
-      record_q <= ev_record & !cfg_count_hold;
+      record_q <= ev_record;
       tests_q <= cfg_count_hold ? 3'd0 : ev_tests;
       culls_q <= cfg_count_hold ? 3'd0 : ev_culls;
       stall_q <= ev_stall & !cfg_count_hold;
