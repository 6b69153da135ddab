`timescale 1ns/1ps

// MBIST_STATUS captured in every tck phase around the end of fault-free runs, on the RTL of dbc_top.
module mbist_status_tb;

  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  localparam int RESET_CYCLES  = 40;
  localparam int LOOP_STEPS    = 6;     // tck cycles from one Capture-DR to the next
  localparam int CAPTURE_LIMIT = 40;    // captures in one trial
  localparam int DONE_CAPTURES = 3;     // captures with done that end a trial

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fe0_valid, fe1_valid, fe2_valid, fe3_valid, fe4_valid, fe5_valid, fe6_valid, fe7_valid;
  logic [319:0] fe0_dq, fe1_dq, fe2_dq, fe3_dq, fe4_dq, fe5_dq, fe6_dq, fe7_dq;
  logic [15:0]  fe0_dqs, fe1_dqs, fe2_dqs, fe3_dqs, fe4_dqs, fe5_dqs, fe6_dqs, fe7_dqs;
  logic [55:0]  fe0_ca, fe1_ca, fe2_ca, fe3_ca, fe4_ca, fe5_ca, fe6_ca, fe7_ca;
  logic [7:0]   fe0_cs_n, fe1_cs_n, fe2_cs_n, fe3_cs_n, fe4_cs_n, fe5_cs_n, fe6_cs_n, fe7_cs_n;
  logic [511:0] trace_data;
  logic [3:0]   trace_valid;
  logic         trace_ready = 1'b1;
  logic [1:0]   trace_trig_in = 2'b00;
  logic [1:0]   trace_trig_out;
  logic         trace_ts_sync = 1'b0;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic         s_axi_aresetn = 1'b0;
  logic         axi_clk_out;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         trst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  assign {fe0_valid, fe1_valid, fe2_valid, fe3_valid, fe4_valid, fe5_valid, fe6_valid, fe7_valid} = '0;
  assign {fe0_dq, fe1_dq, fe2_dq, fe3_dq, fe4_dq, fe5_dq, fe6_dq, fe7_dq} = '0;
  assign {fe0_dqs, fe1_dqs, fe2_dqs, fe3_dqs, fe4_dqs, fe5_dqs, fe6_dqs, fe7_dqs} = '0;
  assign {fe0_ca, fe1_ca, fe2_ca, fe3_ca, fe4_ca, fe5_ca, fe6_ca, fe7_ca} = {8{56'hFF_FFFF_FFFF_FFFF}};
  assign {fe0_cs_n, fe1_cs_n, fe2_cs_n, fe3_cs_n, fe4_cs_n, fe5_cs_n, fe6_cs_n, fe7_cs_n} = {8{8'hFF}};

  dbc_top dut (.*);

  // CLOCKS
  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #10 tck = ~tck;
  end

  // TAP ACCESS
  logic sampled_tdo;

  task step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    sampled_tdo = tdo;
  endtask

  task scan_ir(input logic [3:0] code);
    step(1'b1, 1'b0);    // Select-DR
    step(1'b1, 1'b0);    // Select-IR
    step(1'b0, 1'b0);    // Capture-IR
    step(1'b0, 1'b0);    // Shift-IR
    for (int k = 0; k < 4; k++)
      step(k == 3, code[k]);
    step(1'b1, 1'b0);    // Update-IR
    step(1'b0, 1'b0);    // Run-Test/Idle
  endtask

  logic [31:0] shifted;

  task scan_dr(input int length, input logic [31:0] data_in);
    shifted = '0;
    step(1'b1, 1'b0);    // Select-DR
    step(1'b0, 1'b0);    // Capture-DR
    step(1'b0, 1'b0);    // Shift-DR
    for (int k = 0; k < length; k++) begin
      step(k == length - 1, data_in[k]);
      shifted[k] = sampled_tdo;
    end
    step(1'b1, 1'b0);    // Update-DR
    step(1'b0, 1'b0);    // Run-Test/Idle
  endtask

  // From Run-Test/Idle or Update-DR through one capture back to Update-DR, shifting out done and busy alone.
  logic done;
  logic busy;

  task capture_status();
    step(1'b1, 1'b0);    // Select-DR
    step(1'b0, 1'b0);    // Capture-DR
    step(1'b0, 1'b0);    // Shift-DR, captured on this edge
    step(1'b0, 1'b0);
    done = sampled_tdo;
    step(1'b1, 1'b0);    // Exit1-DR
    busy = sampled_tdo;
    step(1'b1, 1'b0);    // Update-DR
  endtask

  // RESULT
  int trials;
  int captures   = 0;
  int anomalies  = 0;
  int phase_runs [LOOP_STEPS];

  task finish(input string verdict, input string detail);
    $display("MBIST STATUS %s: %0d trials, %0d captures, %0d wrong, %s", verdict, trials, captures, anomalies, detail);
    $finish;
  endtask

  function void anomaly(input int trial, input int capture, input string text);
    anomalies++;
    $display("WRONG trial %0d capture %0d at %0.1f ns: %s", trial, capture, $realtime, text);
  endfunction

  // SEQUENCE
  int  seen_done;
  bit  seen_busy;
  int  first_done;
  int  phase;

  initial begin
    if (!$value$plusargs("trials=%d", trials)) trials = 24;
    for (int i = 0; i < LOOP_STEPS; i++) phase_runs[i] = 0;
    #((trials * 4000 + 2000) * 1ns);
    finish("FAIL", "watchdog");
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    {rst_n, s_axi_aresetn, trst_n} = 3'b111;
    repeat (5) step(1'b1, 1'b0);
    step(1'b0, 1'b0);

    for (int trial = 0; trial < trials; trial++) begin
      phase = trial % LOOP_STEPS;

      // start; the run bit is cleared first, as it is still set from the trial before
      scan_ir(IR_MBIST_CTRL);
      scan_dr(1, 32'd0);
      scan_dr(1, 32'd1);
      scan_ir(IR_MBIST_STATUS);
      repeat (phase) step(1'b0, 1'b0);

      // Once the run is seen busy, every capture must read busy alone until done, and done alone after it.
      seen_busy  = 1'b0;
      seen_done  = 0;
      first_done = -1;
      for (int capture = 0; capture < CAPTURE_LIMIT && seen_done < DONE_CAPTURES; capture++) begin
        capture_status();
        captures++;
        case ({done, busy})
          2'b11: anomaly(trial, capture, "busy with done");
          2'b00: if (seen_busy) anomaly(trial, capture, "neither busy nor done");
          2'b01: begin
            if (seen_done > 0) anomaly(trial, capture, "busy again after done");
            seen_busy = 1'b1;
          end
          2'b10: begin
            if (first_done < 0) first_done = capture;
            seen_done++;
          end
          default: anomaly(trial, capture, $sformatf("done %b busy %b", done, busy));
        endcase
      end
      if (!seen_busy) anomaly(trial, -1, "the run was never seen busy");
      if (seen_done == 0) anomaly(trial, -1, "the run never reported done");

      // whole register once done
      scan_dr(26, 32'd0);
      if (shifted[25:0] !== 26'd1) anomaly(trial, -1, $sformatf("MBIST_STATUS %07h after the run, expected 0000001", shifted[25:0]));
      phase_runs[phase]++;
      $display("TRIAL %0d phase %0d: first done at capture %0d", trial, phase, first_done);
    end

    for (int i = 0; i < LOOP_STEPS; i++)
      if (phase_runs[i] == 0) anomaly(-1, -1, $sformatf("no trial in phase %0d", i));
    if (anomalies != 0)
      finish("FAIL", "see the WRONG lines");
    else
      finish("PASS", "every capture gave busy alone or done alone");
  end

endmodule
