--- a/rtl/dbc_axi_slave.sv
+++ b/rtl/dbc_axi_slave.sv
@@ -212,7 +212,7 @@
         REG_XTRIG_OUT1: xtrig_out1_q <= register_merged[9:0];
         REG_XTRIG_STOP: begin
           xtrig_stop_q <= register_merged[9:0];
-          xtrig_drop_q <= register_merged[16];
+          xtrig_drop_q <= wstrb_q[1] ? wdata_q[16] : xtrig_drop_q;
         end
         REG_TS_CTRL:    ts_ctrl_q    <= register_merged[0];
         default:        ;
