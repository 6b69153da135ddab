source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# FRONT END
set fe_inputs [get_ports {fe_valid fe_dq[*] fe_dqs[*] fe_ca[*] fe_cs_n[*]}]
set_input_delay {*}$core -max 490 $fe_inputs
set_input_delay {*}$core -min 20 $fe_inputs

# RECORDS
set_input_delay {*}$core -max 300 [get_ports rec_ready]
set_input_delay {*}$core -min 0 [get_ports rec_ready]
set_output_delay {*}$core -max 500 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {rec_valid rec_data[*]}]

# CONFIGURATION
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_ready}]
set_input_delay {*}$core -max 300 $cfg_inputs
set_input_delay {*}$core -min 0 $cfg_inputs
set_output_delay {*}$core -max 500 $cfg_outputs
set_output_delay {*}$core -min 0 $cfg_outputs

# RESET, TIME AND EVENTS
set broadcast [get_ports {rst_n ts_sync trig_stop}]
set_input_delay {*}$core -max 400 $broadcast
set_input_delay {*}$core -min 0 $broadcast
set_output_delay {*}$core -max 500 [get_ports evt_*]
set_output_delay {*}$core -min 0 [get_ports evt_*]

# MBIST
set mbist_inputs [get_ports {mbist_en mbist_clear mbist_we mbist_re mbist_addr[*] mbist_data}]
set_input_delay {*}$core -max 400 $mbist_inputs
set_input_delay {*}$core -min 0 $mbist_inputs
set_output_delay {*}$core -max 500 [get_ports mbist_fail[*]]
set_output_delay {*}$core -min 0 [get_ports mbist_fail[*]]

# SCAN
set_input_delay {*}$core -max 750 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 750 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
