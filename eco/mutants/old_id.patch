--- a/rtl/cull_regs.sv
+++ b/rtl/cull_regs.sv
@@ -38,7 +38,7 @@
   output logic        busy
 );
 
-  localparam logic [31:0] ID = 32'h48495A03;
+  localparam logic [31:0] ID = 32'h48495A02;
 
   // EVENT REGISTERS
   // COUNT_HOLD gates the events here, so a counter keeps its value and a write still
