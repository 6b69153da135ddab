source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set tap [at_mean_arrival tck]

# FRONT END
set_input_delay {*}$core -max 400 [get_ports fe*]
set_input_delay {*}$core -min 50 [get_ports fe*]

# TRACE PORT
set trace_inputs [get_ports {trace_ready trace_trig_in[*] trace_ts_sync}]
set trace_outputs [get_ports {trace_data[*] trace_valid[*] trace_trig_out[*]}]
set_input_delay {*}$core -max 500 $trace_inputs
set_input_delay {*}$core -min 50 $trace_inputs
set_output_delay {*}$core -max 500 $trace_outputs
set_output_delay {*}$core -min 0 $trace_outputs

# TEST ACCESS PORT
set_input_delay {*}$tap -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 8000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# SCAN
set_input_delay {*}$core -max 400 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 400 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
