set clk_period 1000
source constraints/dbc_part/clocks.sdc

# CASE ANALYSIS
# MBIST mode: the collars own the macros, with scan and test mode off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_en]

source constraints/dbc_part/drive.sdc
source constraints/dbc_part/ports.sdc
