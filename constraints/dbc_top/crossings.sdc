# ASYNCHRONOUS RESETS
# rst_n and s_axi_aresetn are synchronized on clk and trst_n clears the TAP directly. Each is bounded to one core
# cycle so that its skew to the synchronizers or TAP registers stays small, and has no hold check.
set async_resets [get_ports {rst_n s_axi_aresetn trst_n}]
set_max_delay 1000 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# TAP AND CORE
# MBIST run crosses from tck into clk and the MBIST status back into tck, each through a synchronizer. The bound of
# one core cycle keeps the bits of a crossing together, and the crossing has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
