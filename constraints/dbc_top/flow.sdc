set clk_period 1000
source constraints/dbc_top/clocks.sdc

# FLOW CONSTRAINTS
# Placement, the clock tree and the repairs read this file; sign-off reads the four mode files. It is the functional
# mode with scan_en left free, so that repair buffers the scan-enable net and mends hold on the shift paths, which
# the functional mode alone leaves untimed.
set_case_analysis 0 [get_ports test_mode]

source constraints/dbc_top/drive.sdc
source constraints/dbc_top/axi.sdc
source constraints/dbc_top/ports.sdc
source constraints/dbc_top/crossings.sdc

# SLEW LIMIT
# The partition's views set no slew limit on their pins, so repair left long nets into them unbuffered (1.2 ns at
# u_part3/scan_in[0]). The kit's own 320 ps is set on the whole design.
set_max_transition 320 [current_design]

# SCAN ENABLE
# From the tester's edge, like the other broadcast inputs. scan_en only changes between shift and capture, on the
# 10 ns test clock, where it has 6 ns. Within one core cycle it cannot cross the die, because the partition's own
# scan-enable tree takes most of the cycle behind its pin. It is given six cycles of the capturing clock for setup,
# which at clk is a little under those 6 ns, and its hold check stays on the launch edge.
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_multicycle_path -setup -end 6 -from [get_ports scan_en]
set_multicycle_path -hold -end 5 -from [get_ports scan_en]
