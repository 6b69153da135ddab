--- a/tb/dbc_top_tb.sv
+++ b/tb/dbc_top_tb.sv
@@ -50,9 +50,9 @@
   localparam logic [11:0] P_VLOG_LO     = 12'h800;
   localparam logic [11:0] P_VLOG_HI     = 12'h804;
 
-  localparam logic [31:0] TOP_ID  = 32'hDBC0_0700;
+  localparam logic [31:0] TOP_ID  = 32'hDBC0_0701;
   localparam logic [31:0] PART_ID = 32'hDBC0_0100;
-  localparam logic [31:0] IDCODE  = 32'h1DBC_0001;
+  localparam logic [31:0] IDCODE  = 32'h2DBC_0001;
 
   localparam logic [3:0] IR_IDCODE       = 4'b0001;
   localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
@@ -71,6 +71,7 @@
   localparam int GEN_FULL = 1;
   localparam int GEN_BUSY = 2;
   localparam int GEN_MIXED = 3;
+  localparam int GEN_READS = 4;
 
   localparam int READY_HIGH   = 0;
   localparam int READY_LOW    = 1;
@@ -440,12 +441,14 @@
   longint      cnt_viol    [SUBS];
   longint      cnt_drop    [SUBS];
   longint      skipped     [SUBS];   // dropped since reset
+  int          lost_pending [SUBS];  // replaced commands that no record has carried yet
 
   // AXI-domain registers
   logic [31:0] scratch     = '0;
   logic [9:0]  xtrig_out0  = '0;
   logic [9:0]  xtrig_out1  = '0;
   logic [9:0]  xtrig_stop  = '0;
+  bit          drop_enable = 1'b0;
   bit          ts_ctrl     = 1'b1;
 
   // cross-triggers
@@ -453,6 +456,11 @@
   bit          stop_latch  = 1'b0;
   pulse_t      pulse_expected [$];
   longint      pulse_seen  [2][$];
+  longint      pulse_log   [2][$];   // first cycle of every pulse
+  bit          trig_defer    = 1'b0;   // pulses wait until the drops behind them are known
+  bit          trig_unjudged = 1'b0;   // pulses are logged but not judged
+  bit          drop_judged   = 1'b1;   // a dropped record is a modelled source while the enable is set
+  longint      drop_log    [SUBS][$];   // last fe cycle of every dropped record
 
   // scoreboard
   expected_t   exp_q       [SUBS][$];
@@ -500,6 +508,7 @@
     cnt_viol[p]    = 0;
     cnt_drop[p]    = 0;
     skipped[p]     = 0;
+    lost_pending[p] = 0;
   endfunction
 
   function automatic void model_reset_axi();
@@ -507,6 +516,7 @@
     xtrig_out0 = '0;
     xtrig_out1 = '0;
     xtrig_stop = '0;
+    drop_enable = 1'b0;
     ts_ctrl    = 1'b1;
   endfunction
 
@@ -618,6 +628,16 @@
     end
   endfunction
 
+  // A command replaced by a later one of its direction with the same E gives no record and counts as dropped. The
+  // next record to enter the FIFO carries it in its drops field.
+  function automatic void lose_command(input int p, input longint k);
+    if (discard[p] || !ctrl[p][0]) return;
+    skipped[p]++;
+    cnt_drop[p]++;
+    lost_pending[p]++;
+    if (drop_enable && drop_judged) xtrig_source(p, k / 4 + 2, k / 4 + 16);
+  endfunction
+
   // COMMAND PLANNING
   function automatic logic [1:0] cs_for(input int rank_select);
     case (rank_select)
@@ -658,6 +678,14 @@
     command.col    = col;
     command.viol   = turnaround(p, k, dir, rank, bg, command.e, gap);
     if (command.viol != 0) log_violation(p, k, dir, rank, bg, ba, command.viol, gap);
+    /*verilator unroll_disable*/
+    for (int i = 0; i < pend[p].size(); i++) begin
+      if (pend[p][i].dir == dir && pend[p][i].e == command.e) begin
+        pend[p].delete(i);
+        lose_command(p, k);
+        break;
+      end
+    end
     at = pend[p].size();
     /*verilator unroll_disable*/
     for (int i = 0; i < pend[p].size(); i++) begin
@@ -947,6 +975,14 @@
     return count;
   endfunction
 
+  // A drop is known only when the next record to enter the FIFO brings the count, so its source is modelled then.
+  function automatic void drop_record(input int p, input expected_t x);
+    skipped[p]++;
+    cnt_drop[p]++;
+    drop_log[p].push_back(x.last_cycle);
+    if (drop_enable && drop_judged) xtrig_source(p, x.last_cycle - 2, x.last_cycle + 14);
+  endfunction
+
   function automatic void take_record(input int lane, input logic [127:0] got);
     int           p     = lane + (got[127] ? 4 : 0);
     int           drops = int'(got[103:96]);
@@ -954,6 +990,7 @@
     expected_t    x;
     logic [127:0] want;
     longint       base;
+    int           losses;
 
     transfers++;
 
@@ -973,17 +1010,17 @@
 
     if (drops != 0 && !allow_drops) fail($sformatf("u_part%0d record reports %0d drops", p, drops));
     if (allow_drops) begin
+      losses = (drops < lost_pending[p]) ? drops : lost_pending[p];
+      lost_pending[p] -= losses;
       /*verilator unroll_disable*/
-      for (int i = 0; i < drops && exp_q[p].size() > 0; i++) begin
-        void'(exp_q[p].pop_front());
-        skipped[p]++;
-        cnt_drop[p]++;
+      for (int i = 0; i < drops - losses && exp_q[p].size() > 0; i++) begin
+        x = exp_q[p].pop_front();
+        drop_record(p, x);
       end
       // a saturated count hides how many were lost
       while (drops == 255 && exp_q[p].size() > 1 && expected_value(p, exp_q[p][0], drops) !== got) begin
-        void'(exp_q[p].pop_front());
-        skipped[p]++;
-        cnt_drop[p]++;
+        x = exp_q[p].pop_front();
+        drop_record(p, x);
       end
     end
 
@@ -1033,9 +1070,12 @@
     /*verilator unroll_disable*/
     for (int i = 0; i < 2; i++) begin
       if (trace_trig_out[i] === 1'b1 && trig_level[i]) fail($sformatf("trace_trig_out[%0d] high for more than one cycle", i));
-      if (trace_trig_out[i] === 1'b1 && !trig_level[i]) pulse_seen[i].push_back(cyc);
+      if (trace_trig_out[i] === 1'b1 && !trig_level[i]) begin
+        pulse_log[i].push_back(cyc);
+        if (!trig_unjudged) pulse_seen[i].push_back(cyc);
+      end
       trig_level[i] = (trace_trig_out[i] === 1'b1);
-      while (pulse_seen[i].size() > 0 && pulse_seen[i][0] < cyc - SETTLE) begin
+      while (!trig_defer && pulse_seen[i].size() > 0 && pulse_seen[i][0] < cyc - SETTLE) begin
         seen    = pulse_seen[i].pop_front();
         matched = 1'b0;
         /*verilator unroll_disable*/
@@ -1051,7 +1091,7 @@
     end
     /*verilator unroll_disable*/
     for (int j = pulse_expected.size() - 1; j >= 0; j--) begin
-      if (pulse_expected[j].high < cyc - SETTLE) begin
+      if (!trig_defer && pulse_expected[j].high < cyc - SETTLE) begin
         fail($sformatf("no pulse on trace_trig_out[%0d] in cycles %0d to %0d", pulse_expected[j].out,
                        pulse_expected[j].low, pulse_expected[j].high));
         pulse_expected.delete(j);
@@ -1217,7 +1257,7 @@
       A_CORE_STATUS:  return 32'h0000_00FF;
       A_XTRIG_OUT0:   return {22'd0, xtrig_out0};
       A_XTRIG_OUT1:   return {22'd0, xtrig_out1};
-      A_XTRIG_STOP:   return {22'd0, xtrig_stop};
+      A_XTRIG_STOP:   return {15'd0, drop_enable, 6'd0, xtrig_stop};
       A_TS_CTRL:      return {31'd0, ts_ctrl};
       A_XTRIG_STATUS: return {15'd0, stop_latch, 6'd0, xtrig_seen};
       default:        return 32'd0;
@@ -1234,6 +1274,7 @@
   function automatic void model_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
     int          p      = int'(address[14:12]);
     logic [11:0] offset = address[11:0];
+    logic [31:0] stop_value;
     if (address >= 16'h8000) begin
       case (offset)
         P_CTRL:     ctrl[p] = data[3:0];
@@ -1255,7 +1296,11 @@
       A_SCRATCH:    scratch    = merge_bytes(scratch, data, strobe);
       A_XTRIG_OUT0: xtrig_out0 = merge_bytes({22'd0, xtrig_out0}, data, strobe)[9:0];
       A_XTRIG_OUT1: xtrig_out1 = merge_bytes({22'd0, xtrig_out1}, data, strobe)[9:0];
-      A_XTRIG_STOP: xtrig_stop = merge_bytes({22'd0, xtrig_stop}, data, strobe)[9:0];
+      A_XTRIG_STOP: begin
+        stop_value  = merge_bytes({15'd0, drop_enable, 6'd0, xtrig_stop}, data, strobe);
+        xtrig_stop  = stop_value[9:0];
+        drop_enable = stop_value[16];
+      end
       A_TS_CTRL:    if (strobe[0]) ts_ctrl = data[0];
       A_XTRIG_CTRL: if (data[0]) stop_latch = 1'b0;
       A_CNT_CLEAR: begin
@@ -1663,6 +1708,7 @@
   int     gen_rank   [SUBS];
   int     gen_left   [SUBS];
   int     gen_extra  [SUBS];   // chance in percent of a one-slot command in a free slot
+  int     gen_spacing [SUBS];  // CK between the reads of a GEN_READS train
 
   function automatic void gen_train(input int p);
     gen_dir[p]  = rand64()[0];
@@ -1685,6 +1731,21 @@
     for (int p = 0; p < SUBS; p++) if (p != skip) gen_begin(p, mode, start + p % 2);
   endfunction
 
+  // Reads on rank 0 alone fail no turnaround check and their bursts come on time, so such a train gives no
+  // partition error and a dropped record is its only cross-trigger source.
+  function automatic void read_train(input int p, input longint start, input int count, input int spacing);
+    gen_mode[p]    = GEN_READS;
+    gen_next_k[p]  = 4 * start + 1;
+    gen_left[p]    = count;
+    gen_spacing[p] = spacing;
+  endfunction
+
+  function automatic bit trains_running();
+    /*verilator unroll_disable*/
+    for (int p = 0; p < SUBS; p++) if (gen_mode[p] == GEN_READS) return 1'b1;
+    return 1'b0;
+  endfunction
+
   function automatic void gen_stop_all();
     /*verilator unroll_disable*/
     for (int p = 0; p < SUBS; p++) gen_mode[p] = GEN_OFF;
@@ -1826,6 +1887,17 @@
       if (gen_next_k[p] / 4 <= cyc + 3) mix_episode(p);
       return;
     end
+    if (gen_mode[p] == GEN_READS) begin
+      while (gen_mode[p] == GEN_READS && gen_next_k[p] / 4 <= cyc + 3) begin
+        bits = rand64();
+        e    = issue_column(p, gen_next_k[p], 1'b0, 0, bits[2:0], bits[4:3], bits[15:5], -1);
+        plan_burst(p, e + trk_o[p], 1'b1);
+        gen_next_k[p] += gen_spacing[p];
+        gen_left[p]--;
+        if (gen_left[p] == 0) gen_mode[p] = GEN_OFF;
+      end
+      return;
+    end
     while (gen_mode[p] != GEN_OFF && gen_next_k[p] / 4 <= cyc + 3) begin
       k    = gen_next_k[p];
       bits = rand64();
@@ -1900,6 +1972,87 @@
     column(p, next_k(2), 1'b0, 1, 3'd5, 2'd3, 11'h123, NO_BURST);
   endfunction
 
+  // FIFO OVERFLOW
+  // Every partition in parts overflows its record FIFO behind a low trace_ready. The wait before the train lets
+  // the turnaround history of earlier traffic age out, and the one after it lets the last drop land.
+  task automatic fill_fifos(input logic [7:0] parts, input int count, input int spacing);
+    wait_cycles(70);
+    ready_mode = READY_LOW;
+    /*verilator unroll_disable*/
+    for (int p = 0; p < SUBS; p++) if (parts[p]) read_train(p, cyc + 4, count, spacing);
+    while (trains_running()) @(posedge clk);
+    wait_cycles(60);
+  endtask
+
+  // The drop count reaches the trace port only with the next record that enters, so each partition gets one more read.
+  task automatic release_drops(input logic [7:0] parts);
+    longint earlier [SUBS];
+    /*verilator unroll_disable*/
+    for (int p = 0; p < SUBS; p++) earlier[p] = skipped[p];
+    ready_mode = READY_HIGH;
+    wait_cycles(8);
+    /*verilator unroll_disable*/
+    for (int p = 0; p < SUBS; p++) if (parts[p]) column(p, next_k(1), 1'b0, 0, 3'd0, 2'd0, 11'h7C0 + 11'(p), trk_o[p]);
+    drain();
+    /*verilator unroll_disable*/
+    for (int p = 0; p < SUBS; p++)
+      if (parts[p] && skipped[p] == earlier[p]) fail($sformatf("u_part%0d dropped no record behind trace_ready", p));
+  endtask
+
+  function automatic int pulses_between(input int out, input longint low, input longint high);
+    int count = 0;
+    /*verilator unroll_disable*/
+    for (int i = 0; i < pulse_log[out].size(); i++) if (pulse_log[out][i] >= low && pulse_log[out][i] <= high) count++;
+    return count;
+  endfunction
+
+  function automatic int drops_between(input int p, input longint low, input longint high);
+    int count = 0;
+    /*verilator unroll_disable*/
+    for (int i = 0; i < drop_log[p].size(); i++) if (drop_log[p][i] >= low && drop_log[p][i] <= high) count++;
+    return count;
+  endfunction
+
+  function automatic longint first_pulse(input int out, input longint low, input longint high);
+    /*verilator unroll_disable*/
+    for (int i = 0; i < pulse_log[out].size(); i++) if (pulse_log[out][i] >= low && pulse_log[out][i] <= high) return pulse_log[out][i];
+    return -1;
+  endfunction
+
+  // PLACED DROPS
+  // A read on rank 0 whose burst ends in cycle last, at the present RL and offset.
+  function automatic void read_ending(input int p, input longint last, input logic [10:0] col);
+    longint k = (8 * last - 14 - longint'(trk_o[p])) / 2 - longint'(lat_rl[p]);
+    if ((2 * (k + longint'(lat_rl[p])) + longint'(trk_o[p]) + 15) / 8 != last)
+      fail($sformatf("bench cannot end a read of u_part%0d in cycle %0d", p, last));
+    column(p, k, 1'b0, 0, 3'(col), 2'(col), col, trk_o[p]);
+  endfunction
+
+  // A read in slot 0 of cycle n - 1, an MRW in slots 2 and 3 that lowers RL by 4 CK and a read in slot 0 of cycle n
+  // give both reads one expected start, so the second replaces the first. An MRW right behind the second restores RL.
+  // Returns the last cycle of the second read's burst.
+  function automatic longint replace_read(input int p, input longint n, input logic [10:0] col);
+    int     rl = lat_rl[p];
+    longint e  = 2 * (4 * n + longint'(rl) - 4);
+    column(p, 4 * n - 4, 1'b0, 0, 3'd1, 2'd0, col, NO_BURST);
+    request(REQ_MRW, p, 4 * n - 2, 14'd0, 14'((rl - 26) * 2));
+    column(p, 4 * n, 1'b0, 0, 3'd2, 2'd0, col + 11'd1, trk_o[p]);
+    request(REQ_MRW, p, 4 * n + 2, 14'd0, 14'((rl - 22) * 2));
+    return (e + longint'(trk_o[p]) + 15) / 8;
+  endfunction
+
+  // With the FIFO full, a record dropped in the cycle in which the replacement of cycle n is lost.
+  function automatic longint drop_pair(input int p, input longint n, input longint loss_lag, input longint record_lag);
+    read_ending(p, n + loss_lag - record_lag, 11'h520);
+    return replace_read(p, n, 11'h510);
+  endfunction
+
+  // just after the edge that ends cycle target
+  task automatic wait_until(input longint target);
+    while (cyc < target) @(posedge clk);
+    #(period_ns * 0.3);
+  endtask
+
   function automatic void core_reset_begin();
     gen_stop_all();
     requests.delete();
@@ -1958,13 +2111,13 @@
     join_none
   endtask
 
-  // rst_n is low at the pin for the one rising edge after the call. Records that leave before the reset
-  // acts still carry the old time, so the new time base is set only then.
-  task automatic pulse_core_reset();
+  // rst_n is low at the pin for the given number of rising edges after the call. Records that leave before the
+  // reset acts still carry the old time, so the new time base is set only then.
+  task automatic pulse_core_reset(input int length = 1);
     longint first_high;
     rst_n = 1'b0;
     core_reset_begin();
-    @(posedge clk);
+    repeat (length) @(posedge clk);
     #(period_ns * 0.3);
     rst_n      = 1'b1;
     first_high = cyc + 1;
@@ -2318,6 +2471,15 @@
     write_expect(A_XTRIG_OUT0, 32'h0000_0000, 4'b0001);
     read_expect(A_XTRIG_OUT0, 32'h0000_0300);
     write_expect(A_XTRIG_OUT0, 32'h0000_0000);
+    write_expect(A_XTRIG_STOP, 32'hFFFF_FFFF);
+    read_expect(A_XTRIG_STOP, 32'h0001_03FF);
+    write_expect(A_XTRIG_STOP, 32'h0000_0000, 4'b1011);
+    read_expect(A_XTRIG_STOP, 32'h0001_0000);
+    write_expect(A_XTRIG_STOP, 32'hFFFE_FFFF, 4'b0100);
+    read_expect(A_XTRIG_STOP, 32'h0000_0000);
+    write_expect(A_XTRIG_STOP, 32'h0001_0000, 4'b0100);
+    check_read(A_XTRIG_STOP);
+    write_expect(A_XTRIG_STOP, 32'h0000_0000);
     write_expect(A_TS_CTRL, 32'hFFFF_FFFE);
     read_expect(A_TS_CTRL, 32'd0);
     write_expect(A_TS_CTRL, 32'hFFFF_FFFF, 4'b0010);
@@ -2534,6 +2696,41 @@
     drain();
     counters_expect(2);
     check_read(part_address(6, P_DROPS));
+
+    // FULL VIOLATION LOG QUEUE
+    // A read on rank 1 leads seven reads that alternate ranks 2 CK apart, so each of the seven fails r2r. They come
+    // two a cycle for three cycles and one in the fourth, which fills the four-entry queue ahead of the macro and
+    // gives it one more entry while it is full. Single rtw offenders first bring the queue's tail to slot 1, so that
+    // the last entry goes to slot 3 while slot 0 still holds one that waits behind the head.
+    /*verilator unroll_disable*/
+    for (int round = 0; round < 3; round++) begin
+      wait_cycles(70);
+      /*verilator unroll_disable*/
+      for (int p = 0; p < SUBS; p++) if (vlog_ptr[p] % 4 != 1) rtw_pair(p);
+      drain(2);
+    end
+    wait_cycles(70);
+    k = next_k(0) + 4;
+    /*verilator unroll_disable*/
+    for (int p = 0; p < SUBS; p++) begin
+      if (vlog_ptr[p] % 4 != 1) fail($sformatf("bench expects the u_part%0d log queue at slot 1, not %0d", p, vlog_ptr[p] % 4));
+      column(p, k - 2, 1'b0, 1, 3'd0, 2'd0, 11'h600, NO_BURST);
+      /*verilator unroll_disable*/
+      for (int i = 0; i < 7; i++) column(p, k + 2 * i, 1'b0, i % 2, 3'(i), 2'(p), 11'h610 + 11'(i), NO_BURST);
+    end
+    wait_cycles(40);
+    drain(2);
+    /*verilator unroll_disable*/
+    for (int p = 0; p < SUBS; p++) begin
+      check_read(part_address(p, P_VLOG_PTR));
+      check_read(part_address(p, P_VLOG_MISSED));
+      /*verilator unroll_disable*/
+      for (int i = 7; i > 0; i--) begin
+        check_read(part_address(p, P_VLOG_LO + 12'(8 * ((vlog_ptr[p] + 64 - i) % 64))));
+        check_read(part_address(p, P_VLOG_HI));
+      end
+      counters_expect(p);
+    end
     finish_run();
   endtask
 
@@ -2544,6 +2741,7 @@
     longint      first_high;
     longint      k;
     longint      start;
+    longint      reset_cycle;
     bench_start();
     write_expect(A_SCRATCH, 32'hA5A5_5A5A);
     write_expect(A_XTRIG_OUT1, 32'h0000_0200);
@@ -2628,6 +2826,67 @@
       /*verilator unroll_disable*/
       for (int p = 0; p < SUBS; p++) counters_expect(p);
     end
+
+    // DROPS AROUND A CORE RESET WITH THE DROP ENABLE SET
+    // Every partition drops a record every two cycles, with every source enabled, when rst_n falls for one or two
+    // cycles in either phase of the drops. With rst_n first low at the pin in cycle r, a drop in r+1 still pulses
+    // the outputs in r+3, and the drops that the partitions report in r+2 and r+3, after the cross-trigger logic has
+    // taken the reset, raise nothing. Pulses are judged again from r+4, and the first access after the reset reads
+    // XTRIG_STATUS.
+    allow_drops = 1'b1;
+    write_expect(A_XTRIG_OUT0, 32'h0000_00FF);
+    write_expect(A_XTRIG_OUT1, 32'h0000_00FF);
+    write_expect(A_XTRIG_STOP, 32'h0001_00FF);
+    check_read(A_XTRIG_STATUS);
+    /*verilator unroll_disable*/
+    for (int length = 1; length <= 2; length++) begin
+      /*verilator unroll_disable*/
+      for (int phase = 0; phase < 2; phase++) begin
+        wait_cycles(70);
+        trig_unjudged = 1'b1;
+        ready_mode    = READY_LOW;
+        start         = cyc + 4;
+        /*verilator unroll_disable*/
+        for (int p = 0; p < SUBS; p++) read_train(p, start, 400, 8);
+        wait_cycles(340);
+        do @(posedge clk); while ((cyc - start) % 2 != longint'(phase));
+        #(period_ns * 0.3);
+        fork
+          pulse_core_reset(length);
+          begin
+            @(posedge clk);
+            reset_cycle = cyc;
+            repeat (length - 1) @(posedge clk);
+            #(period_ns * 0.4);
+            fork
+              begin
+                while (cyc < reset_cycle + 3) @(posedge clk);
+                trig_unjudged = 1'b0;
+              end
+            join_none
+            read_expect(A_XTRIG_STATUS, 32'h0000_0000);
+          end
+        join
+        ready_mode = READY_HIGH;
+        wait_cycles(40);
+        check_read(A_XTRIG_STATUS);
+        check_read(A_XTRIG_STOP);
+        check_read(part_address(2 * length + phase, P_STATUS));
+        check_read(counter_address(2 * length + phase, 3));
+      end
+    end
+
+    // THE DROP ENABLE AFTER THE CORE RESETS
+    trig_defer = 1'b1;
+    fill_fifos(8'h08, 150, 12);
+    release_drops(8'h08);
+    trig_defer = 1'b0;
+    wait_cycles(SETTLE + 16);
+    check_read(A_XTRIG_STATUS);
+    check_read(part_address(3, P_STATUS));
+    check_read(counter_address(3, 3));
+    write_expect(A_XTRIG_CTRL, 32'h0000_0001);
+    check_read(A_XTRIG_STATUS);
     finish_run();
   endtask
 
@@ -2686,6 +2945,57 @@
     drain();
     /*verilator unroll_disable*/
     for (int p = 0; p < SUBS; p++) counters_expect(p);
+
+    // DROP ENABLE THROUGH AN AXI RESET
+    // The partitions keep dropping records while an AXI reset alone cuts off a read of XTRIG_STOP. The reset clears
+    // the enable with the masks. The sources raised before it stay in XTRIG_STATUS and the stop latch, and the drops
+    // after it raise nothing once the masks are written again.
+    allow_drops = 1'b1;
+    write_expect(A_XTRIG_OUT0, 32'h0000_00FF);
+    write_expect(A_XTRIG_OUT1, 32'h0000_00FF);
+    write_expect(A_XTRIG_STOP, 32'h0001_00FF);
+    check_read(A_XTRIG_STATUS);
+    trig_unjudged = 1'b1;
+    wait_cycles(70);
+    ready_mode = READY_LOW;
+    /*verilator unroll_disable*/
+    for (int p = 0; p < SUBS; p++) read_train(p, cyc + 4, 450, 8);
+    wait_cycles(340);
+    fork
+      axi_read(A_XTRIG_STOP, data, resp);
+      begin
+        @(ar_taken);
+        #(drive_ns);
+        s_axi_aresetn  = 1'b0;
+        host_abort     = 1'b1;
+        host_idle();
+        model_reset_axi();
+        axi_grace      = cyc + 8;
+        axi_quiet_from = cyc + 8;
+        axi_quiet_to   = cyc + 10;
+        wait_cycles(8);
+        @(posedge clk);
+        #(period_ns * 0.3);
+        s_axi_aresetn  = 1'b1;
+      end
+    join
+    host_abort = 1'b0;
+    check_read(A_XTRIG_STOP);
+    read_expect(A_XTRIG_STATUS, 32'h0001_00FF);
+    write_expect(A_XTRIG_CTRL, 32'h0000_0001);
+    write_expect(A_XTRIG_OUT0, 32'h0000_00FF);
+    write_expect(A_XTRIG_OUT1, 32'h0000_00FF);
+    write_expect(A_XTRIG_STOP, 32'h0000_00FF);
+    trig_unjudged = 1'b0;
+    if (!trains_running()) fail("the drops ended before the masks were written again");
+    while (trains_running()) @(posedge clk);
+    wait_cycles(60);
+    check_read(A_XTRIG_STATUS);
+    release_drops(8'hFF);
+    check_read(A_XTRIG_STATUS);
+    check_read(part_address(4, P_STATUS));
+    counters_expect(1);
+    counters_expect(6);
     finish_run();
   endtask
 
@@ -2950,10 +3260,42 @@
   task automatic test_xtrig();
     logic [31:0] data;
     logic [1:0]  resp;
+    logic [63:0] out;
     longint      rise;
     longint      base;
     longint      k;
     int          index;
+    longint      write_from;
+    longint      write_to;
+    longint      loop_from;
+    longint      clear_from [$];
+    longint      clear_to   [$];
+    longint      read_from  [$];
+    longint      read_to    [$];
+    logic [31:0] status     [$];
+    int          seen_reads;
+    int          read_meetings;
+    int          clear_meetings;
+    int          pulses;
+    longint      read_lag;
+    longint      loss_lag;
+    longint      record_lag;
+    longint      write_start_lag;
+    longint      read_start_lag;
+    longint      drops_before;
+    longint      n;
+    longint      last;
+    longint      at;
+    longint      start;
+    longint      target;
+    longint      meet;
+    longint      reported;
+    longint      pulse_at [$];
+    logic [31:0] first_value;
+    logic [31:0] want;
+    int          offset;
+    bit          in_first;
+    bit          reached [2][6];
     bench_start();
     gen_all(GEN_BUSY, cyc + 4);
     wait_cycles(150);
@@ -2967,6 +3309,14 @@
     axi_read(A_TIME, data, resp);
     if (resp !== OKAY || longint'(data) < ar_cycle - (rise + 4) || longint'(data) > r_cycle - (rise + 4))
       fail($sformatf("TIME reads %0d, expected %0d to %0d", data, ar_cycle - rise - 4, r_cycle - rise - 4));
+
+    // TIME counts from zero in cycle rise + 4, so its value gives the cycle in which a core register is read
+    read_lag = rise + 4 + longint'(data) - ar_cycle;
+    wait_cycles(3);
+    axi_read(A_TIME, data, resp);
+    if (rise + 4 + longint'(data) - ar_cycle != read_lag)
+      fail($sformatf("TIME read %0d cycles after its AR handshake, and the read before %0d", rise + 4 + longint'(data) - ar_cycle,
+                     read_lag));
     axi_read(part_address(3, P_TIME), data, resp);
     if (resp !== OKAY || longint'(data) < ar_cycle - (rise + 4) || longint'(data) > r_cycle - (rise + 4))
       fail($sformatf("u_part3 TIME reads %0d, expected %0d to %0d", data, ar_cycle - rise - 4, r_cycle - rise - 4));
@@ -3077,6 +3427,296 @@
     wait_cycles(4);
     check_read(A_XTRIG_STATUS);
     check_read(part_address(0, P_STATUS));
+
+    // DROPS WITH THE DROP ENABLE CLEAR
+    // Every partition overflows its FIFO with every source enabled, and nothing may be raised.
+    allow_drops = 1'b1;
+    write_expect(A_XTRIG_OUT0, 32'h0000_00FF);
+    write_expect(A_XTRIG_OUT1, 32'h0000_00FF);
+    write_expect(A_XTRIG_STOP, 32'h0000_00FF);
+    fill_fifos(8'hFF, 160, 8);
+    release_drops(8'hFF);
+    check_read(A_XTRIG_STATUS);
+    check_read(part_address(2, P_STATUS));
+    check_read(part_address(6, P_STATUS));
+
+    // FIRST DROPS OF EACH PARTITION WITH THE DROP ENABLE SET
+    // Each partition in turn overflows as the only source of both outputs and the stop latch, one drop every three
+    // cycles. Its pulses are judged once the records behind the drops have told which records were lost.
+    /*verilator unroll_disable*/
+    for (int p = 0; p < SUBS; p++) begin
+      write_expect(A_XTRIG_OUT0, 32'd1 << p);
+      write_expect(A_XTRIG_OUT1, 32'd1 << p);
+      write_expect(A_XTRIG_STOP, 32'h0001_0000 | (32'd1 << p));
+      trig_defer = 1'b1;
+      fill_fifos(8'd1 << p, 150, 12);
+      release_drops(8'd1 << p);
+      trig_defer = 1'b0;
+      wait_cycles(SETTLE + 16);
+      check_read(A_XTRIG_STATUS);
+      check_read(part_address(p, P_STATUS));
+      check_read(part_address(p, P_DROPS));
+      check_read(counter_address(p, 3));
+      write_expect(A_XTRIG_CTRL, 32'h0000_0001);
+      check_read(A_XTRIG_STATUS);
+      check_read(part_address(p, P_STATUS));
+    end
+
+    // REVISION FIELDS WITH THE DROP ENABLE SET
+    check_read(A_XTRIG_STOP);
+    read_expect(A_TOP_ID, TOP_ID);
+    tap_reset_by_trst();
+    tap_dr(32, 64'h0, out);
+    if (out[31:0] !== IDCODE) fail($sformatf("IDCODE with the drop enable set is %08h", out[31:0]));
+
+    // DROP ENABLE WRITTEN WHILE DROPS COME
+    // u_part5 drops a record every three cycles when the enable is written. A drop in the cycle after the write is
+    // accepted, or later, follows the new value and pulses the output two cycles after it, so no pulse may come
+    // before that and one of the next three cycles must have one.
+    write_expect(A_XTRIG_OUT0, 32'h0000_0020);
+    write_expect(A_XTRIG_OUT1, 32'h0000_0000);
+    write_expect(A_XTRIG_STOP, 32'h0000_0020);
+    drop_judged   = 1'b0;
+    trig_unjudged = 1'b1;
+    drop_log[5].delete();
+    pulse_log[0].delete();
+    wait_cycles(70);
+    ready_mode = READY_LOW;
+    read_train(5, cyc + 4, 200, 12);
+    wait_cycles(500);
+    write_expect(A_XTRIG_STOP, 32'h0001_0020);
+    write_from = aw_cycle;
+    write_to   = b_cycle;
+    while (trains_running()) @(posedge clk);
+    wait_cycles(60);
+    read_expect(A_XTRIG_STATUS, 32'h0001_0020);
+    write_expect(A_XTRIG_CTRL, 32'h0000_0001);
+    read_expect(A_XTRIG_STATUS, 32'h0000_0000);
+
+    // STATUS READS AND STOP-LATCH CLEARS WHILE DROPS COME
+    // Single drops 47.5 cycles apart meet a loop of stop-latch clears, each followed by an XTRIG_STATUS read. Every
+    // drop must show in exactly one read. The stop-latch bit of a read must be set when a drop landed between the
+    // end of the clear and the read, and clear when none landed from the clear to the read.
+    loop_from = cyc;
+    read_train(5, cyc + 4, 24, 190);
+    while (trains_running() || cyc < loop_from + 24 * 48 + 60) begin
+      axi_write(A_XTRIG_CTRL, 32'h0000_0001, resp);
+      clear_from.push_back(aw_cycle);
+      clear_to.push_back(b_cycle);
+      axi_read(A_XTRIG_STATUS, data, resp);
+      read_from.push_back(ar_cycle);
+      read_to.push_back(r_cycle);
+      status.push_back(data);
+    end
+    release_drops(8'h20);
+
+    if (drops_between(5, 0, write_from - 15) == 0) fail("u_part5 dropped no record before the drop enable was written");
+    if (pulses_between(0, 0, write_from + 2) != 0)
+      fail($sformatf("%0d pulses on trace_trig_out[0] up to cycle %0d, with the drop enable accepted in cycle %0d",
+                     pulses_between(0, 0, write_from + 2), write_from + 2, write_from));
+    if (pulses_between(0, write_from + 3, write_from + 5) != 1)
+      fail($sformatf("%0d pulses on trace_trig_out[0] in cycles %0d to %0d, after the drop enable was accepted in cycle %0d",
+                     pulses_between(0, write_from + 3, write_from + 5), write_from + 3, write_from + 5, write_from));
+    /*verilator unroll_disable*/
+    for (int i = 1; i < pulse_log[0].size() && pulse_log[0][i] < loop_from; i++)
+      if (pulse_log[0][i] - pulse_log[0][i - 1] != 3)
+        fail($sformatf("bench expects drops three cycles apart, pulses came in cycles %0d and %0d", pulse_log[0][i - 1],
+                       pulse_log[0][i]));
+    pulses = pulses_between(0, write_to + 17, loop_from);
+    if (pulses < drops_between(5, write_to + 19, loop_from) || pulses > drops_between(5, write_to + 3, loop_from))
+      fail($sformatf("%0d pulses after the drop enable was written for %0d to %0d drops", pulses,
+                     drops_between(5, write_to + 19, loop_from), drops_between(5, write_to + 3, loop_from)));
+
+    seen_reads     = 0;
+    read_meetings  = 0;
+    clear_meetings = 0;
+    /*verilator unroll_disable*/
+    for (int i = 0; i < status.size(); i++) begin
+      if (status[i] & ~32'h0001_0020) fail($sformatf("XTRIG_STATUS read %08h while u_part5 dropped", status[i]));
+      if (status[i][5]) seen_reads++;
+      if (pulses_between(0, read_from[i], read_to[i]) > 0) read_meetings++;
+      if (pulses_between(0, clear_from[i], clear_to[i]) > 0) clear_meetings++;
+      if (pulses_between(0, clear_to[i] + 1, read_from[i] - 1) > 0 && !status[i][16])
+        fail($sformatf("a drop between the stop-latch clear in cycles %0d to %0d and the read at %0d was lost",
+                       clear_from[i], clear_to[i], read_from[i]));
+      if (pulses_between(0, clear_from[i], read_to[i]) == 0 && status[i][16])
+        fail($sformatf("stop latch set after the clear in cycles %0d to %0d with no drop since", clear_from[i], clear_to[i]));
+    end
+    pulses = pulses_between(0, loop_from, cyc);
+    if (pulses != drops_between(5, loop_from, cyc) || seen_reads != pulses)
+      fail($sformatf("%0d drops gave %0d pulses and %0d XTRIG_STATUS reads with bit 5 set", drops_between(5, loop_from, cyc),
+                     pulses, seen_reads));
+    if (read_meetings == 0 || clear_meetings == 0)
+      fail($sformatf("drops landed in %0d reads and %0d clears, so a meeting was not tried", read_meetings, clear_meetings));
+    $display("drop meetings: %0d drops, %0d in an XTRIG_STATUS read, %0d in a stop-latch clear", pulses, read_meetings,
+             clear_meetings);
+
+    // TWO DROPS IN ONE CYCLE
+    // u_part6 fills its FIFO behind a low trace_ready with the drop enable clear, which must raise nothing. With the
+    // enable set, a lone replacement then gives the cycles from the replacing read to the pulse of its loss, and the
+    // replacing read's own record, dropped since the FIFO is full, the cycles from a dropped record's last cycle to
+    // its pulse. A record dropped in the cycle of a later loss makes the partition report evt_drop = 2, with bit 0
+    // clear. Each pair episode must add three drops to DROPS (the pair and the replacing read's record). With the
+    // enable set the pair gives one pulse of one cycle on each output, so both drops came in one cycle, and it sets
+    // the status bit and the stop latch as one drop does. With the enable clear nothing rises.
+    write_expect(A_XTRIG_OUT0, 32'h0000_0040);
+    write_expect(A_XTRIG_OUT1, 32'h0000_0040);
+    write_expect(A_XTRIG_STOP, 32'h0000_0040);
+    write_expect(A_XTRIG_CTRL, 32'h0000_0001);
+    axi_read(A_XTRIG_STATUS, data, resp);
+    if (lat_rl[6] != 64) fail($sformatf("bench expects RL 64 in u_part6, not %0d", lat_rl[6]));
+    start = cyc;
+    fill_fifos(8'h40, 150, 8);
+    if (pulses_between(0, start, cyc) + pulses_between(1, start, cyc) != 0)
+      fail("records dropped with the drop enable clear pulsed a trigger output");
+    read_expect(A_XTRIG_STATUS, 32'h0000_0000);
+    write_expect(A_XTRIG_STOP, 32'h0001_0040);
+
+    // lone loss
+    axi_read(part_address(6, P_DROPS), data, resp);
+    drops_before = longint'(data);
+    n    = cyc + 8;
+    last = replace_read(6, n, 11'h500);
+    wait_cycles(int'(last - cyc) + 30);
+    pulse_at.delete();
+    /*verilator unroll_disable*/
+    for (int i = 0; i < pulse_log[0].size(); i++) if (pulse_log[0][i] >= n) pulse_at.push_back(pulse_log[0][i]);
+    if (pulse_at.size() != 2 || pulse_at[0] >= last) begin
+      fail($sformatf("%0d pulses on trace_trig_out[0] after a lone replacement in cycle %0d, the replacing read ending in cycle %0d",
+                     pulse_at.size(), n, last));
+      finish_run();
+    end
+    loss_lag   = pulse_at[0] - n;
+    record_lag = pulse_at[1] - last;
+    if (pulses_between(1, n, cyc) != 2 || first_pulse(1, n, cyc) != pulse_at[0])
+      fail("trace_trig_out[1] did not pulse with trace_trig_out[0] for the lone replacement");
+    axi_read(part_address(6, P_DROPS), data, resp);
+    if (longint'(data) != drops_before + 2) fail($sformatf("DROPS grew by %0d over a lone replacement, not 2", longint'(data) - drops_before));
+    read_expect(A_XTRIG_STATUS, 32'h0001_0040);
+    write_expect(A_XTRIG_CTRL, 32'h0000_0001);
+    read_expect(A_XTRIG_STATUS, 32'h0000_0000);
+
+    // pair with the drop enable set
+    axi_read(part_address(6, P_DROPS), data, resp);
+    drops_before = longint'(data);
+    n    = cyc + 40;
+    at   = n + loss_lag;
+    last = drop_pair(6, n, loss_lag, record_lag);
+    while (cyc < at) @(posedge clk);
+    axi_read(A_XTRIG_STATUS, data, resp);
+    meet = ar_cycle + read_lag;
+    if (meet < at || meet >= last + record_lag - 1)
+      fail($sformatf("bench read XTRIG_STATUS in cycle %0d, outside cycles %0d to %0d", meet, at, last + record_lag - 2));
+    else if (data !== 32'h0001_0040)
+      fail($sformatf("XTRIG_STATUS reads %08h after u_part6 reported two drops in cycle %0d", data, at - 2));
+    wait_cycles(int'(last + record_lag - cyc) + 8);
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 2; i++) begin
+      if (pulses_between(i, n, cyc) != 2 || first_pulse(i, n, cyc) != at || first_pulse(i, at + 1, cyc) != last + record_lag)
+        fail($sformatf("trace_trig_out[%0d] gave %0d pulses, the first in cycle %0d, for two drops in cycle %0d and one in %0d",
+                       i, pulses_between(i, n, cyc), first_pulse(i, n, cyc), at - 2, last + record_lag - 2));
+    end
+    axi_read(part_address(6, P_DROPS), data, resp);
+    if (longint'(data) != drops_before + 3)
+      fail($sformatf("DROPS grew by %0d over the pair episode, not 3", longint'(data) - drops_before));
+    $display("drop pair: u_part6 reported two drops in cycle %0d, one pulse in cycle %0d", at - 2, at);
+    read_expect(A_XTRIG_STATUS, 32'h0001_0040);
+
+    // pair with the drop enable clear
+    write_expect(A_XTRIG_STOP, 32'h0000_0040);
+    write_expect(A_XTRIG_CTRL, 32'h0000_0001);
+    read_expect(A_XTRIG_STATUS, 32'h0000_0000);
+    axi_read(part_address(6, P_DROPS), data, resp);
+    drops_before = longint'(data);
+    n    = cyc + 40;
+    last = drop_pair(6, n, loss_lag, record_lag);
+    wait_cycles(int'(last + record_lag - cyc) + 8);
+    if (pulses_between(0, n - 30, cyc) + pulses_between(1, n - 30, cyc) != 0)
+      fail("a drop pair with the drop enable clear pulsed a trigger output");
+    read_expect(A_XTRIG_STATUS, 32'h0000_0000);
+    axi_read(part_address(6, P_DROPS), data, resp);
+    if (longint'(data) != drops_before + 3)
+      fail($sformatf("DROPS grew by %0d over the pair episode with the enable clear, not 3", longint'(data) - drops_before));
+
+    // MEETINGS IN EXACT CYCLES
+    // A core register is read read_lag cycles after the AR handshake, and a write takes the same path through the
+    // bridge, so a stop-latch clear acts read_lag cycles after its AW handshake. Each trial drops one record of the
+    // full FIFO, placed to be reported offset cycles from the cycle of a clear (first six trials) or of a status read,
+    // and its pulse gives the cycle in which it was reported. A drop reported in cycle x - 2 or earlier lands before
+    // a clear in cycle x, and one reported in x - 1 lands in the clear's cycle and keeps the latch set. A drop
+    // reported in cycle y - 1 lands in the cycle of a read in y and goes to the next read, like one in y or later.
+    write_expect(A_XTRIG_OUT1, 32'h0000_0000);
+    write_expect(A_XTRIG_STOP, 32'h0001_0040);
+    @(posedge axi_clk_out);
+    start = cyc + 2;
+    wait_until(start);
+    axi_write(A_XTRIG_CTRL, 32'h0000_0001, resp);
+    write_start_lag = aw_cycle - start;
+    @(posedge axi_clk_out);
+    start = cyc + 2;
+    wait_until(start);
+    axi_read(A_XTRIG_STATUS, data, resp);
+    read_start_lag = ar_cycle - start;
+    /*verilator unroll_disable*/
+    for (int trial = 0; trial < 12; trial++) begin
+      offset = trial % 6 - 3;
+      if (trial >= 6) write_expect(A_XTRIG_CTRL, 32'h0000_0001);
+      @(posedge axi_clk_out);
+      start  = cyc + 40;
+      target = start + ((trial < 6) ? write_start_lag : read_start_lag) + read_lag + longint'(offset);
+      read_ending(6, target + 2 - record_lag, 11'h600 + 11'(trial));
+      wait_until(start);
+      if (trial < 6) begin
+        axi_write(A_XTRIG_CTRL, 32'h0000_0001, resp);
+        meet = aw_cycle + read_lag;
+      end else begin
+        axi_read(A_XTRIG_STATUS, first_value, resp);
+        meet = ar_cycle + read_lag;
+      end
+      while (cyc < target + 6) @(posedge clk);
+      axi_read(A_XTRIG_STATUS, data, resp);
+      reported = first_pulse(0, target - 10, cyc) - 2;
+      if (reported < 0 || pulses_between(0, target - 10, cyc) != 1) begin
+        fail($sformatf("%0d pulses for the drop placed in cycle %0d", pulses_between(0, target - 10, cyc), target));
+        continue;
+      end
+      if (reported - meet >= -3 && reported - meet <= 2) reached[trial / 6][reported - meet + 3] = 1'b1;
+      if (trial < 6) begin
+        want = (reported - meet >= -1) ? 32'h0001_0040 : 32'h0000_0040;
+        if (data !== want)
+          fail($sformatf("XTRIG_STATUS %08h after a drop in cycle %0d and a stop-latch clear in cycle %0d, expected %08h", data,
+                         reported, meet, want));
+      end else begin
+        in_first = (reported - meet <= -2);
+        want     = in_first ? 32'h0001_0040 : 32'h0000_0000;
+        if (first_value !== want)
+          fail($sformatf("XTRIG_STATUS read in cycle %0d gives %08h with a drop in cycle %0d, expected %08h", meet, first_value,
+                         reported, want));
+        want = in_first ? 32'h0001_0000 : 32'h0001_0040;
+        if (data !== want)
+          fail($sformatf("XTRIG_STATUS read after the one in cycle %0d gives %08h with a drop in cycle %0d, expected %08h", meet,
+                         data, reported, want));
+      end
+    end
+    /*verilator unroll_disable*/
+    for (int kind = 0; kind < 2; kind++) begin
+      /*verilator unroll_disable*/
+      for (int i = 0; i < 6; i++)
+        if (!reached[kind][i]) fail($sformatf("no drop was reported %0d cycles from the cycle of a %s", i - 3, kind ? "status read" : "stop-latch clear"));
+    end
+    $display("exact meetings: drops reported -3 to +2 cycles from a stop-latch clear and from an XTRIG_STATUS read, read %0d cycles after the handshake",
+             read_lag);
+    release_drops(8'h40);
+    check_read(part_address(6, P_DROPS));
+    counters_expect(6);
+    drop_judged   = 1'b1;
+    trig_unjudged = 1'b0;
+    write_expect(A_XTRIG_CTRL, 32'h0000_0001);
+    axi_read(A_XTRIG_STATUS, data, resp);
+    write_expect(A_XTRIG_STOP, 32'h0000_0000);
+    write_expect(A_XTRIG_OUT0, 32'h0000_0000);
+    check_read(A_XTRIG_STATUS);
+    check_read(A_XTRIG_STOP);
     finish_run();
   endtask
 
@@ -3140,6 +3780,7 @@
       gen_rank[p]    = 0;
       gen_left[p]    = 0;
       gen_extra[p]   = 0;
+      gen_spacing[p] = 8;
       fe_valid[p]    = 1'b0;
       fe_dq[p]       = '0;
       fe_dqs[p]      = '0;
--- a/tests/cases/mbist/mbist_tap_tb.sv
+++ b/tests/cases/mbist/mbist_tap_tb.sv
@@ -6,7 +6,7 @@
   localparam logic [3:0]  IR_IDCODE       = 4'b0001;
   localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
   localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE          = 32'h1DBC_0001;
+  localparam logic [31:0] IDCODE          = 32'h2DBC_0001;
 
   localparam int RESET_CYCLES  = 40;
   localparam int MARCH_WRITES  = 640;    // March C- writes and reads each of 128 addresses five times
--- a/tests/cases/reset/reset_top_tb.sv
+++ b/tests/cases/reset/reset_top_tb.sv
@@ -180,11 +180,14 @@
 
   localparam int FIRST_INDEX = 2;           // ID of partition 0, the first access after a release
   localparam int FIRST_LIMIT = 200;         // clk cycles for that access to complete
+  localparam logic [31:0] TOP_ID = 32'hDBC0_0701;
 
   int          host_index = 0;
   bit          host_busy = 1'b0;
   bit          host_hold = 1'b0;
   int          transfers = 0;
+  int          top_id_reads = 0;
+  logic [15:0] read_address = '0;
   logic [16:0] access;
 
   assign access = ACCESS_LIST[17*host_index +: 17];
@@ -205,6 +208,7 @@
       end else begin
         s_axi_araddr  <= access[15:0];
         s_axi_arvalid <= 1'b1;
+        read_address  <= access[15:0];
       end
       host_index <= (host_index + 1) % ACCESSES;
       host_busy  <= 1'b1;
@@ -219,6 +223,11 @@
         host_busy <= 1'b0;
         transfers++;
       end
+      if (s_axi_rvalid === 1'b1 && s_axi_rresp === 2'b00 && read_address == 16'h0000) begin
+        if (s_axi_rdata !== TOP_ID)
+          fail($sformatf("TOP_ID reads %h", s_axi_rdata));
+        top_id_reads++;
+      end
     end
   end
 
@@ -394,8 +403,10 @@
     repeat (WINDOW_CYCLES) @(negedge clk);
     if (first_armed || first_open)
       fail("first access after the release did not complete");
-    $display("RESET PASS: case %s, %0d records and %0d AXI transfers, first access after the release %s, %s %0.1f ns",
-             scenario, records, transfers, first_result, "every control output known to", $realtime);
+    if (top_id_reads == 0)
+      fail("no read of TOP_ID completed");
+    $display("RESET PASS: case %s, %0d records and %0d AXI transfers (%0d TOP_ID reads), first access after the release %s, %s %0.1f ns",
+             scenario, records, transfers, top_id_reads, first_result, "every control output known to", $realtime);
     $finish;
   end
 
