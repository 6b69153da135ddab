source flow/corners.tcl
source flow/checks.tcl
set build $::env(LEVEL_DIR)
set top [expr {[info exists ::env(BLOCKS)] && $::env(BLOCKS) ne ""}]
if {$top} {
  source flow/top_clock.tcl
}
read_db $build/stitch.odb
set ::clock_tree_built 0
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set_wire_rc -clock -layer M5

# SETUP AND HOLD REPAIR
# The chains are stitched by clock leaf by now, so hold repair sees the scan connections as they will stay.
# The partition's register files need about 50 ps of hold at their inputs, so it allows the delay cells here
# (HOLD_DELAY_CELLS); the top takes them at global route alone.
if {$::env(HOLD_DELAY_CELLS)} {
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
}
estimate_parasitics -placement
read_port_budgets $::env(SDC)
if {$::env(REPAIR_DESIGN)} {
  repair_design
  estimate_parasitics -placement
}
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# LEGALIZATION
# The top's repair puts buffers over the partitions, where there are no rows.
if {$top} {
  puts "[move_onto_rows] cells moved onto the rows"
}
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
if {$top} {
  optimize_mirroring
}
check_placement -verbose

# global_connect skips a cell that is marked dont_touch, so the held clock cells are freed around it.
set held_cells [get_cells -quiet {clk_trunk_* clk_divider_* clk_tap_* clk_delay* clkbalance_buf_*}]
if {[llength $held_cells]} {
  unset_dont_touch $held_cells
}
global_connect
if {[llength $held_cells]} {
  set_dont_touch $held_cells
}
check_stage cells
write_db $build/cts.odb
