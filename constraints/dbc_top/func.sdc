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

# SCAN INPUTS
# Each scan_in reaches one endpoint, the SI pin of its chain head. The kit's scan flop checks SI whatever SE holds,
# but with scan_en at 0 every SE pin is 0 and the flop's next state is D alone (QN = !D & !SE | !D & !SI | SE & !SI),
# so scan_in cannot change a register in this mode, and any number of cycles is true for it. Setup is given two
# cycles and hold stays where it was, both counted in the capturing clock's cycles (-end), since chain 32 starts on
# axi_clk. A false path would leave the port without a bound, and sign-off then takes it for an unlisted
# asynchronous input.
set_multicycle_path -setup 2 -from [get_ports scan_in[*]]
set_multicycle_path -hold 1 -end -from [get_ports scan_in[*]]
