# AXI CLOCKS
# axi_clk is created on the buffer after the divider register, because a generated clock on the register's own
# output stops the tree builder. axi_clk_out comes from a second register that runs in step with the divider, so it
# is created at the port as clk divided by two, and its latency follows that register and the output gate.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_pins u_clock_reset/u_axi_clk_buf/Y]
create_generated_clock -name axi_clk_out -source [get_ports clk] -divide_by 2 [get_ports axi_clk_out]
set_clock_uncertainty -setup 30 [get_clocks {axi_clk axi_clk_out}]
set_clock_uncertainty -hold 8 [get_clocks {axi_clk axi_clk_out}]

# TEST CLOCK MUX
# test_mode deselects the mux's clk leg here, but clock tracing does not follow case analysis and would put clk
# beside axi_clk on every AXI register. The leg is disabled for the same reason as the case analysis.
set_disable_timing -from B1 -to Y [get_cells u_clock_reset/u_test_clk_mux/u_mux_gate]

# AXI4-LITE PORTS
# The host samples and drives every s_axi_* signal on axi_clk_out at the pin.
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
  s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
  s_axi_rresp[*] s_axi_rvalid}]
set_input_delay -clock axi_clk_out -max 900 $axi_inputs
set_input_delay -clock axi_clk_out -min 100 $axi_inputs
set_output_delay -clock axi_clk_out -max 900 $axi_outputs
set_output_delay -clock axi_clk_out -min 0 $axi_outputs

# AXI OUTPUT ENABLE
# The register that gates the slave's control outputs loads only on the clk edges where axi_clk rises (its enable
# is the inverted divider phase), so its output changes together with the AXI registers, and the next axi_clk_out
# edge that can sample it comes two clk cycles later. Setup is given two clk cycles, counted in the launching clock
# (-start), and hold stays on the edge on which it changes, as for the AXI registers' own outputs.
set outputs_enable [get_pins u_clock_reset/axi_outputs_enable_q_reg/CLK]
set_multicycle_path -setup 2 -start -from $outputs_enable -to $axi_outputs
set_multicycle_path -hold 1 -start -from $outputs_enable -to $axi_outputs
