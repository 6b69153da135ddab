--- a/rtl/dbc_axi_slave.sv
+++ b/rtl/dbc_axi_slave.sv
@@ -203,7 +203,7 @@
       xtrig_out0_q <= 10'd0;
       xtrig_out1_q <= 10'd0;
       xtrig_stop_q <= 10'd0;
-      xtrig_drop_q <= 1'b0;
+      xtrig_drop_q <= 1'b1;
       ts_ctrl_q    <= 1'b1;
     end else begin
       case (register_index)
