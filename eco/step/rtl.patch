--- a/rtl/dfe_pkg.sv
+++ b/rtl/dfe_pkg.sv
@@ -50,7 +50,7 @@
 
   // Reset values
   parameter logic [15:0] CTRL_DEFAULT = 16'h0001;
-  parameter logic [15:0] STEP_DEFAULT = 16'hA888;
+  parameter logic [15:0] STEP_DEFAULT = 16'h9576;
   parameter logic [7:0] LEVEL_DEFAULT [4] = '{8'hA0, 8'hE0, 8'h20, 8'h60};
   parameter logic [5:0] DOFF_DEFAULT [3] = '{6'd4, 6'd20, 6'd36};
 
