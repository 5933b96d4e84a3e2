--- a/scripts/xstate/xstate_tb.sv
+++ b/scripts/xstate/xstate_tb.sv
@@ -145,7 +145,10 @@
 
   // Frames leave on rclk's rising edge
   always @(negedge rclk) begin
-    if (checking && ring_out_valid === 1'b1) responses++;
+    if (checking && ring_out_valid === 1'b1) begin
+      responses++;
+      $display("xstate response %h", ring_out_data);
+    end
   end
 
   initial begin
