--- a/rtl/cull_regs.sv
+++ b/rtl/cull_regs.sv
@@ -107,7 +107,7 @@
       cfg_enable <= req_wdata[0];
       cfg_cull_off <= req_wdata[2];
       cfg_dw_pass <= req_wdata[3];
-      cfg_count_hold <= req_wdata[4];
+      cfg_count_hold <= 1'b0;
       if (!cfg_enable) begin
         cfg_parity <= req_wdata[1];
       end
