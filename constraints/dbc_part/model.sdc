# TIMING MODEL
# The partition's views are written from the clock alone. Drivers, loads, uncertainty and derates are applied once,
# by the top's constraints, and no case analysis is set, so the views hold the arcs of every mode.
create_clock -name clk -period 1000 [get_ports clk]
