--- a/rtl/dbc_axi_slave.sv
+++ b/rtl/dbc_axi_slave.sv
@@ -63,7 +63,7 @@
   localparam logic [2:0] REG_XTRIG_STOP  = 3'd6;
   localparam logic [2:0] REG_TS_CTRL     = 3'd7;
 
-  localparam logic [31:0] TOP_ID = 32'hDBC0_0701;
+  localparam logic [31:0] TOP_ID = 32'hDBC0_0700;
 
   // ADDRESS DECODE
   function automatic logic is_axi_register(input logic [15:2] word_address);
