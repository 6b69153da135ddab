source flow/kit.tcl
source flow/checks.tcl
source flow/extract.tcl
set build $::env(LEVEL_DIR)
set design $::env(DESIGN)
read_db $build/final.odb
read_constraints $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# ROUTED PARASITICS
extract_routed $build/abstract_$corner.spef

# VIEWS
# Each corner's Liberty is written in a session that loads that corner alone. With several corners loaded, the
# fast view takes the slow clock-to-output and hides hold misses at the top.
write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
# REGISTER CLOCK ARRIVAL
# The view's clock tree paths understate where the registers are clocked: at SS its midpoint was 151 ps, while flat
# timing of the routed top put the partition's registers 150 to 235 ps behind its clk pin (top route 2). The top's
# trunk is balanced to the mean of the registers' own arrivals, measured here on the same parasitics.
# The spare flip-flops' clock pins are tied low and have no arrival.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "[get_full_name $pin] has no clock arrival ($arrival)"
  }
  lappend arrivals $arrival
}
if {![llength $arrivals]} {
  error "no register clock arrivals found in $design"
}
set file [open $build/${design}_$corner.clock w]
puts $file [format "register_clock_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
puts $file [format "register_clock_min_ps %.1f" [tcl::mathfunc::min {*}$arrivals]]
puts $file [format "register_clock_max_ps %.1f" [tcl::mathfunc::max {*}$arrivals]]
puts $file "registers [llength $arrivals]"
close $file

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
