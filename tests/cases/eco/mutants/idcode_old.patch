--- a/rtl/dbc_tap.sv
+++ b/rtl/dbc_tap.sv
@@ -33,7 +33,7 @@
   localparam logic [3:0] INSTR_MBIST_CTRL   = 4'b1000;
   localparam logic [3:0] INSTR_MBIST_STATUS = 4'b1001;
 
-  localparam logic [31:0] IDCODE = 32'h2DBC_0001;
+  localparam logic [31:0] IDCODE = 32'h1DBC_0001;
 
   // CONTROLLER
   logic [3:0] state_q;
