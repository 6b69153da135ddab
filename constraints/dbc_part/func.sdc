set clk_period 1000
source constraints/dbc_part/clocks.sdc

# CASE ANALYSIS
# Functional mode: scan shift and test mode are off. The MBIST enable stays live, so its paths are timed at speed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/dbc_part/drive.sdc
source constraints/dbc_part/ports.sdc
