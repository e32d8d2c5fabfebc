--- a/rtl/cull_regs.sv
+++ b/rtl/cull_regs.sv
@@ -102,7 +102,6 @@
       cfg_parity <= 1'b0;
       cfg_cull_off <= 1'b0;
       cfg_dw_pass <= 1'b0;
-      cfg_count_hold <= 1'b0;
     end else if (write_ctrl) begin
       cfg_enable <= req_wdata[0];
       cfg_cull_off <= req_wdata[2];
