# CORE CLOCK
create_clock -name clk -period $clk_period [get_ports clk]

# TEST ACCESS CLOCK
create_clock -name tck -period 20000 [get_ports tck]

# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a single typical view, so their delays and checks are scaled by the kit's own corner ratios.
source constraints/macro_derates.sdc
