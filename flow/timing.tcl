source flow/kit.tcl
source flow/checks.tcl
source flow/extract.tcl
set build $::env(LEVEL_DIR)
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $build/$stage.odb
set routed [expr {$stage in {cts grt final}}]
read_constraints $::env(SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# Extracted on the routed database, estimated from placement before it.
source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
if {$stage eq "final"} {
  extract_routed $build/reports/$stage.$mode.$::env(CORNER).spef
} else {
  if {$routed} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}
if {$routed} {
  read_port_budgets $::env(SDC)
}

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so in shift it would leave every
# register behind a clock gate untimed. The flow sets the gates' own SE pins to 0 in that case and times those
# registers through their functional enable. Sign-off times them without this. The case is set once the constraints
# are read for the last time: read again over it, shift.sdc's scan_en of 1 met the gates' 0 and every SE pin warned
# (STA-1521), which stopped the partition's shift report in the third release start of 1.1.
set held_open {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [get_pins -quiet [$inst getName]/SE]
    if {[llength $pin] && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held_open $pin
    }
  }
}
if {[llength $held_open]} {
  set_case_analysis 0 $held_open
  puts "[llength $held_open] clock gates held open by scan_en are timed through their enable"
}
check_constraints

# SIZE
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set count [dict create cell 0 tap 0 macro 0 slvt 0]
set area [dict create cell 0.0 tap 0.0 macro 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } else {
    set kind cell
  }
  dict incr count $kind
  if {[string match *_SL $name]} {
    dict incr count slvt
  }
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set core [$block getCoreArea]
set used [expr {[dict get $area cell] + [dict get $area tap] + [dict get $area macro]}]
set utilization [expr {100.0 * $used * $units * $units / ([$core dx] * double([$core dy]))}]

# REPORTS
set report $build/reports/$stage.$mode[expr {$corner eq "SS" ? "" : ".$corner"}].rpt
file mkdir [file dirname $report]
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set file [open $report w]
puts $file [format "mode %s stage %s corner %s" $mode $stage $corner]
puts $file [format "setup_wns_ps %.1f" [sta::time_sta_ui $setup_wns]]
puts $file [format "setup_tns_ps %.1f" [sta::time_sta_ui $setup_tns]]
puts $file [format "hold_wns_ps %.1f" [sta::time_sta_ui $hold_wns]]
puts $file [format "instances %d cells %d taps %d macros %d" [expr {[dict get $count cell] + [dict get $count tap] + \
  [dict get $count macro]}] [dict get $count cell] [dict get $count tap] [dict get $count macro]]
puts $file [format "cell_area_um2 %.1f utilization_pct %.1f slvt_pct %.1f" [dict get $area cell] $utilization \
  [expr {100.0 * [dict get $count slvt] / max(1, [dict get $count cell])}]]
close $file
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout capacitance slew} \
  -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
puts [exec head -6 $report]
