--- a/rtl/cull_regs.sv
+++ b/rtl/cull_regs.sv
@@ -186,7 +186,7 @@
   always_comb begin
     case (req_index)
       4'd0: read_value = ID;
-      4'd1: read_value = {27'd0, cfg_count_hold, cfg_dw_pass, cfg_cull_off, cfg_parity, cfg_enable};
+      4'd1: read_value = {28'd0, cfg_dw_pass, cfg_cull_off, cfg_parity, cfg_enable};
       4'd2: read_value = status;
       4'd3: read_value = {28'd0, error};
       4'd4: read_value = count[0];
