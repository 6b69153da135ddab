source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set tap [at_mean_arrival tck]

# TEST ACCESS PORT
set_input_delay {*}$tap -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 8000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# EVERY OTHER PORT
# The resets are asynchronous and bounded with the crossings.
set inputs [get_ports {fe* trace_ready trace_trig_in[*] trace_ts_sync s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*]
  s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready scan_en test_mode scan_in[*]}]
set outputs [get_ports {trace_data[*] trace_valid[*] trace_trig_out[*] s_axi_awready s_axi_wready s_axi_bresp[*]
  s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid axi_clk_out scan_out[*]}]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs
