--- a/rtl/dbc_axi_slave.sv
+++ b/rtl/dbc_axi_slave.sv
@@ -182,7 +182,7 @@
       REG_CORE_STATUS: register_rdata = {23'd0, core_reset_seen_q, ready_seen_q};
       REG_XTRIG_OUT0:  register_rdata = {22'd0, xtrig_out0_q};
       REG_XTRIG_OUT1:  register_rdata = {22'd0, xtrig_out1_q};
-      REG_XTRIG_STOP:  register_rdata = {15'd0, xtrig_drop_q, 6'd0, xtrig_stop_q};
+      REG_XTRIG_STOP:  register_rdata = {15'd0, 1'b0, 6'd0, xtrig_stop_q};
       REG_TS_CTRL:     register_rdata = {31'd0, ts_ctrl_q};
       default:         register_rdata = 32'd0;
     endcase
