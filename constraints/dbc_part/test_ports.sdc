source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# EVERY PORT
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 4500 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4500 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
