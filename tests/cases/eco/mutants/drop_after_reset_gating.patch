--- a/rtl/dbc_xtrig.sv
+++ b/rtl/dbc_xtrig.sv
@@ -28,7 +28,9 @@
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
-      part_error_q <= 8'd0;
+      for (int p = 0; p < 8; p++) begin
+        part_error_q[p] <= drop_enable & (evt_drop[p] != 2'd0);
+      end
       trig_in_q    <= 2'd0;
     end else begin
       for (int p = 0; p < 8; p++) begin
