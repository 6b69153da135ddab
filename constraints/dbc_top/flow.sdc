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
# From the tester's edge, like the other broadcast inputs. The multicycle below is an exception inside clk, and its
# proof is this. scan_en is a constant in every sign-off mode (0 in func, capture and mbist, 1 in shift; the mode table
# in the specification, Clocks and modes), so no sign-off path starts at it and the exception only steers the flow's
# repair. It changes only where shift and capture meet, and the requirements put both at 100 MHz ("Modes: functional,
# scan shift and capture at 100 MHz"), so a change of scan_en has a whole 10 ns test cycle before the next capturing
# edge and holds through it. Six cycles of the 1 ns clk for setup stay inside those 10 ns, and the hold check stays on
# the launching edge. Within one core cycle scan_en cannot cross the die, because the partition's own scan-enable tree
# takes most of the cycle behind its pin.
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_multicycle_path -setup -end 6 -from [get_ports scan_en]
set_multicycle_path -hold -end 5 -from [get_ports scan_en]

# HOLD IN THE TEST MODES
# Shift and capture take every input at clk's mean arrival with no minimum delay, and put the AXI registers on clk
# through the test clock mux, while the functional mode gives the front-end and trace inputs 50 ps and times the AXI
# inputs against axi_clk_out with 100 ps. Repair saw only the functional checks, and the first routed top missed
# hold in shift and capture at FF on 174 endpoints, by up to 16.7 ps (s_axi_wdata and the partitions' fe_dqs pins).
# The flow gives the front-end and trace inputs the test modes' minimum of 0, and the AXI inputs 40 ps less than
# the functional minimum. Timing the AXI inputs against clk as well is no stand-in for the test modes: in the
# functional mode the AXI registers sit behind the divider, and repair then met hold misses of 100 ps that no mode
# has (tried on the third top placement, where repair ran out of buffers, RSZ-0060).
set_input_delay {*}$core -min 0 [get_ports fe*]
set_input_delay {*}$core -min 0 $trace_inputs
set_input_delay -clock axi_clk_out -min 60 $axi_inputs

# HOLD MARGIN
# Hold on the top's own paths lost up to 12 ps between global route and sign-off on the first routed top (a scan
# input, u_trace_merge/g_lane[1].u_lane/g_stage[2].main_q_reg[102]/SI, at -1.8 ps in func at FF after repair to 10 ps).
# The ECO has since repaired every cell input under its margin on routed parasitics, the partitions' front-end pins
# among them, whose cells stand on the rows along the die edge. With 15 ps here and 10 ps of repair margin, release
# 1.0 carried hold cells on 2,702 front-end pins and on 40% of the scan connections within one clock leaf, so the
# flow now keeps 2 ps more hold uncertainty than sign-off's 8 ps and repairs to 5 ps above it.
set_clock_uncertainty -hold 10 [all_clocks]
