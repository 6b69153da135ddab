set clk_period 1000
source constraints/dbc_part/clocks.sdc

# FLOW CONSTRAINTS
# Placement, the clock tree and the repairs read this file; sign-off reads the four mode files. It is the functional
# mode with scan_en left free, so that repair buffers the scan-enable net and mends hold on the shift paths, which
# the functional mode alone leaves untimed.
set_case_analysis 0 [get_ports test_mode]

source constraints/dbc_part/drive.sdc
source constraints/dbc_part/ports.sdc

# SCAN ENABLE
# At speed from the tester's edge, like the other broadcast inputs.
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
