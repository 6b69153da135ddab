--- a/rtl/dbc_axi_slave.sv
+++ b/rtl/dbc_axi_slave.sv
@@ -35,6 +35,7 @@
   output logic [9:0]  xtrig_out0_mask,
   output logic [9:0]  xtrig_out1_mask,
   output logic [9:0]  xtrig_stop_mask,
+  output logic        xtrig_drop_enable,
   output logic        ts_sync_enable,
 
   output logic        bridge_req,
@@ -62,7 +63,7 @@
   localparam logic [2:0] REG_XTRIG_STOP  = 3'd6;
   localparam logic [2:0] REG_TS_CTRL     = 3'd7;
 
-  localparam logic [31:0] TOP_ID = 32'hDBC0_0700;
+  localparam logic [31:0] TOP_ID = 32'hDBC0_0701;
 
   // ADDRESS DECODE
   function automatic logic is_axi_register(input logic [15:2] word_address);
@@ -157,6 +158,7 @@
   logic [9:0]  xtrig_out0_q;
   logic [9:0]  xtrig_out1_q;
   logic [9:0]  xtrig_stop_q;
+  logic        xtrig_drop_q;
   logic        ts_ctrl_q;
   logic        register_write;
   logic        register_clk;
@@ -180,7 +182,7 @@
       REG_CORE_STATUS: register_rdata = {23'd0, core_reset_seen_q, ready_seen_q};
       REG_XTRIG_OUT0:  register_rdata = {22'd0, xtrig_out0_q};
       REG_XTRIG_OUT1:  register_rdata = {22'd0, xtrig_out1_q};
-      REG_XTRIG_STOP:  register_rdata = {22'd0, xtrig_stop_q};
+      REG_XTRIG_STOP:  register_rdata = {15'd0, xtrig_drop_q, 6'd0, xtrig_stop_q};
       REG_TS_CTRL:     register_rdata = {31'd0, ts_ctrl_q};
       default:         register_rdata = 32'd0;
     endcase
@@ -201,13 +203,17 @@
       xtrig_out0_q <= 10'd0;
       xtrig_out1_q <= 10'd0;
       xtrig_stop_q <= 10'd0;
+      xtrig_drop_q <= 1'b0;
       ts_ctrl_q    <= 1'b1;
     end else begin
       case (register_index)
         REG_SCRATCH:    scratch_q    <= register_merged;
         REG_XTRIG_OUT0: xtrig_out0_q <= register_merged[9:0];
         REG_XTRIG_OUT1: xtrig_out1_q <= register_merged[9:0];
-        REG_XTRIG_STOP: xtrig_stop_q <= register_merged[9:0];
+        REG_XTRIG_STOP: begin
+          xtrig_stop_q <= register_merged[9:0];
+          xtrig_drop_q <= register_merged[16];
+        end
         REG_TS_CTRL:    ts_ctrl_q    <= register_merged[0];
         default:        ;
       endcase
@@ -217,6 +223,7 @@
   assign xtrig_out0_mask = xtrig_out0_q;
   assign xtrig_out1_mask = xtrig_out1_q;
   assign xtrig_stop_mask = xtrig_stop_q;
+  assign xtrig_drop_enable = xtrig_drop_q;
   assign ts_sync_enable  = ts_ctrl_q;
 
   // TRANSFER SEQUENCE
--- a/rtl/dbc_tap.sv
+++ b/rtl/dbc_tap.sv
@@ -33,7 +33,7 @@
   localparam logic [3:0] INSTR_MBIST_CTRL   = 4'b1000;
   localparam logic [3:0] INSTR_MBIST_STATUS = 4'b1001;
 
-  localparam logic [31:0] IDCODE = 32'h1DBC_0001;
+  localparam logic [31:0] IDCODE = 32'h2DBC_0001;
 
   // CONTROLLER
   logic [3:0] state_q;
--- a/rtl/dbc_top.sv
+++ b/rtl/dbc_top.sv
@@ -152,6 +152,7 @@
   logic [9:0]  xtrig_out0_mask;
   logic [9:0]  xtrig_out1_mask;
   logic [9:0]  xtrig_stop_mask;
+  logic        xtrig_drop_enable;
   logic        ts_sync_enable;
 
   dbc_axi_slave u_axi_slave (
@@ -183,6 +184,7 @@
     .xtrig_out0_mask    (xtrig_out0_mask),
     .xtrig_out1_mask    (xtrig_out1_mask),
     .xtrig_stop_mask    (xtrig_stop_mask),
+    .xtrig_drop_enable  (xtrig_drop_enable),
     .ts_sync_enable     (ts_sync_enable),
     .bridge_req         (bridge_req),
     .bridge_we          (bridge_we),
@@ -253,6 +255,8 @@
     .core_reset     (core_reset),
     .evt_err        (part_evt_err),
     .evt_viol       (part_evt_viol),
+    .evt_drop       (part_evt_drop),
+    .drop_enable    (xtrig_drop_enable),
     .trace_trig_in  (trace_trig_in),
     .out0_mask      (xtrig_out0_mask),
     .out1_mask      (xtrig_out1_mask),
--- a/rtl/dbc_xtrig.sv
+++ b/rtl/dbc_xtrig.sv
@@ -5,6 +5,8 @@
 
   input  logic [7:0]      evt_err,
   input  logic [7:0][1:0] evt_viol,
+  input  logic [7:0][1:0] evt_drop,
+  input  logic            drop_enable,
   input  logic [1:0]      trace_trig_in,
 
   input  logic [9:0]      out0_mask,
@@ -30,7 +32,7 @@
       trig_in_q    <= 2'd0;
     end else begin
       for (int p = 0; p < 8; p++) begin
-        part_error_q[p] <= evt_err[p] | (evt_viol[p] != 2'd0);
+        part_error_q[p] <= evt_err[p] | (evt_viol[p] != 2'd0) | (drop_enable & (evt_drop[p] != 2'd0));
       end
       trig_in_q <= trace_trig_in;
     end
