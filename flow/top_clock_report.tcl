source flow/kit.tcl
source flow/checks.tcl
source flow/top_clock.tcl
set build $::env(LEVEL_DIR)
set stage $::env(STAGE)
read_db $build/$stage.odb
read_constraints $::env(SDC)

# The clocks are propagated before the wires are estimated, or the clock nets are left without parasitics.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)

# SINKS
# The divider and the axi_clk_out register make clocks. They are clocked early on purpose and stand outside the skew
# window.
set divider_pin [clock_register axi_clk]
set forward_pin [clock_register axi_clk_out]
set partition_pins {}
set top_registers {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[is_block $pin]} {
    lappend partition_pins $pin
  } elseif {$pin ni [list $divider_pin $forward_pin]} {
    lappend top_registers $pin
  }
}
set axi_registers [all_registers -clock [get_clocks axi_clk] -clock_pins]
set mux [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_property [get_clocks axi_clk] sources]] \
  -filter "direction == input"]]
set mux_legs [lmap name {A1 B1} {get_pins -of_objects $mux -filter "lib_pin_name == $name"}]

set partition_insertion [partition_insertion $corner]

# FIGURES
set pins [arrival_spread $partition_pins]
set partition_mean [expr {[dict get $pins mean] + $partition_insertion}]
set top [arrival_spread $top_registers]
set axi [arrival_spread $axi_registers]
set outside 0
foreach pin [concat $top_registers $axi_registers] {
  if {abs([clock_arrival $pin] - $partition_mean) > 40.0} {
    incr outside
  }
}
set slew 0.0
foreach pin [concat $top_registers $axi_registers] {
  set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
}
set partition_latest [expr {[dict get $pins max] + [partition_insertion $corner latest]}]
set insertion [tcl::mathfunc::max [dict get $top max] [dict get $axi max] $partition_latest]

set report $build/reports/$stage.clock.$corner.rpt
file mkdir [file dirname $report]
set file [open $report w]
puts $file [format "stage %s corner %s" $stage $corner]
puts $file [format "partition_insertion_ps %.1f" $partition_insertion]
puts $file [format "partition_pin_ps %.1f %.1f %.1f" [dict get $pins min] [dict get $pins mean] [dict get $pins max]]
puts $file [format "partition_pin_skew_ps %.1f" [expr {[dict get $pins max] - [dict get $pins min]}]]
puts $file [format "partition_register_mean_ps %.1f" $partition_mean]
puts $file [format "partition_register_latest_ps %.1f" $partition_latest]
puts $file [format "top_register_ps %.1f %.1f %.1f" [dict get $top min] [dict get $top mean] [dict get $top max]]
puts $file [format "top_register_offset_ps %+.1f %+.1f" [expr {[dict get $top min] - $partition_mean}] \
  [expr {[dict get $top max] - $partition_mean}]]
puts $file [format "axi_register_ps %.1f %.1f %.1f" [dict get $axi min] [dict get $axi mean] [dict get $axi max]]
puts $file [format "axi_register_offset_ps %+.1f %+.1f" [expr {[dict get $axi min] - $partition_mean}] \
  [expr {[dict get $axi max] - $partition_mean}]]
puts $file [format "registers_outside_40ps %d of %d" $outside [expr {[dict get $top count] + [dict get $axi count]}]]
puts $file [format "divider_ps %.1f" [clock_arrival $divider_pin]]
puts $file [format "axi_clk_out_register_ps %.1f" [clock_arrival $forward_pin]]
puts $file [format "test_mux_legs_ps %.1f %.1f" {*}[lmap pin $mux_legs {clock_arrival $pin}]]
puts $file [format "axi_clk_out_ps %.1f" [clock_arrival [get_property [get_clocks axi_clk_out] sources]]]
puts $file [format "insertion_max_ps %.1f" $insertion]
puts $file [format "register_clock_slew_max_ps %.1f" $slew]
puts $file [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $file [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
foreach pin $partition_pins {
  puts $file [format "pin %s %.1f" [get_full_name $pin] [clock_arrival $pin]]
}
close $file
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report
puts [exec head -20 $report]
