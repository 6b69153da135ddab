set clk_period 10000
source constraints/dbc_part/clocks.sdc

# CASE ANALYSIS
# Scan capture: test mode on, every flop takes its functional input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/dbc_part/drive.sdc
source constraints/dbc_part/test_ports.sdc
