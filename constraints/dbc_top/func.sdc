set clk_period 1000
source constraints/dbc_top/clocks.sdc

# CASE ANALYSIS
# Functional mode: scan shift and test mode are off, so the test clock mux passes axi_clk. The MBIST enable stays
# live, so its paths are timed at speed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/dbc_top/drive.sdc
source constraints/dbc_top/axi.sdc
source constraints/dbc_top/ports.sdc
source constraints/dbc_top/crossings.sdc
