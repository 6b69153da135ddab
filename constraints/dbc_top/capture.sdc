set clk_period 10000
source constraints/dbc_top/clocks.sdc

# CASE ANALYSIS
# Scan capture: the test clock mux puts the AXI registers on clk, and every flop takes its functional input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/dbc_top/drive.sdc
source constraints/dbc_top/test_ports.sdc
source constraints/dbc_top/crossings.sdc
