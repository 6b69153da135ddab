--- a/rtl/dbc_xtrig.sv
+++ b/rtl/dbc_xtrig.sv
@@ -32,7 +32,7 @@
       trig_in_q    <= 2'd0;
     end else begin
       for (int p = 0; p < 8; p++) begin
-        part_error_q[p] <= evt_err[p] | (evt_viol[p] != 2'd0) | (drop_enable & (evt_drop[p] != 2'd0));
+        part_error_q[p] <= evt_err[p] | (evt_viol[p] != 2'd0) | (drop_enable & evt_drop[p][1]);
       end
       trig_in_q <= trace_trig_in;
     end
