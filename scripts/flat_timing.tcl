set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/checks/flat_timing"}]
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/dbc_top/synth.v"}]
set part_netlist [expr {[info exists ::env(PART_NETLIST)] ? $::env(PART_NETLIST) : "build/dbc_part/synth.v"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set part_spef [expr {[info exists ::env(PART_SPEF)] ? $::env(PART_SPEF) : ""}]
set sdc constraints/dbc_top/func.sdc
set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}

set failures 0

proc verdict {name value limit pass} {
  global failures
  if {!$pass} {
    incr failures
  }
  puts [format "%-34s %10s   %-22s %s" $name $value $limit [expr {$pass ? "PASS" : "FAIL"}]]
}

proc stop {text} {
  puts "FLAT TIMING FAIL: $text"
  exit 1
}

# INPUTS
if {$corner ni {SS FF}} {
  stop "CORNER is $corner, not SS or FF"
}
if {![info exists ::env(FLOW_HOME)]} {
  stop "FLOW_HOME is not set"
}
set kit_libs [lsort [glob -nocomplain build/kit/$corner/*.lib]]
if {[llength $kit_libs] == 0} {
  stop "no Liberty in build/kit/$corner, make kit-$corner unpacks it"
}
set macro_libs {}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  lappend macro_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
foreach file [concat $top_netlist $part_netlist $sdc $macro_libs] {
  if {![file readable $file] || [file size $file] == 0} {
    stop "missing $file"
  }
}
if {($top_spef eq "") != ($part_spef eq "")} {
  stop "give both TOP_SPEF and PART_SPEF, or neither"
}
foreach file [list $top_spef $part_spef] {
  if {$file ne "" && ![file readable $file]} {
    stop "missing $file"
  }
}
file mkdir $out_dir
set start [clock seconds]

# LIBRARIES
# The macros have only a typical view, which the SDC derates.
foreach lib [concat $kit_libs $macro_libs] {
  read_liberty $lib
}

# NETLISTS
# The partition netlist fills all eight instances, so the top is timed flat with no partition model.
read_verilog $top_netlist
read_verilog $part_netlist
if {[catch {link_design dbc_top} message]} {
  stop "dbc_top does not link: $message"
}
foreach partition $partitions {
  if {[llength [get_cells -quiet $partition/*]] == 0} {
    stop "$partition is empty, $part_netlist does not fill it"
  }
}
set cell_count [llength [get_cells -hierarchical *]]

# PARASITICS
if {$top_spef ne ""} {
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $part_spef
  }
  set parasitics "SPEF of both levels"
} else {
  set parasitics "none: wire-load-free estimate, zero net delay and pin loads only, so every figure is optimistic"
}

# CLOCK TREE
# Before clock tree synthesis the register clock pins hang straight on the clk nets of the top and the partitions.
set direct_sinks 0
foreach net [concat clk [lmap partition $partitions {string cat $partition/clk}]] {
  foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
    if {[get_property $pin is_register_clock]} {
      incr direct_sinks
    }
  }
}
set tree_built [expr {$direct_sinks == 0}]
if {$tree_built} {
  set ::clock_tree_built 1
}

# CONSTRAINTS
source $sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

puts "flat timing of dbc_top at $corner, func mode, $cell_count cells"
puts "top netlist $top_netlist, partition netlist $part_netlist in [llength $partitions] instances"
puts "parasitics: $parasitics"

# SLACK
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
verdict "setup WNS" [format "%.1f ps" $setup_wns] "at least 0" [expr {$setup_wns >= 0}]
verdict "hold WNS" [format "%.1f ps" $hold_wns] "at least 0" [expr {$hold_wns >= 0}]

set report $out_dir/flat_$corner.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report

# INSERTION AND SKEW
# The divider is a clock generator and takes no part in the skew rule.
set divider {}
foreach cell [get_fanin -to [get_pins u_clock_reset/u_axi_clk_buf/A] -flat -only_cells] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      set divider [get_full_name $cell]
    }
  }
}
if {$divider eq ""} {
  stop "no divider register found in front of u_clock_reset/u_axi_clk_buf"
}

if {!$tree_built} {
  puts "clocks are ideal: $direct_sinks register clock pins hang straight on the clk nets, so no clock tree is built"
  foreach name {"clk insertion" "partition register spread" "top sinks against partition mean" \
                  "axi_clk registers against mean" "skew through the hierarchy"} {
    verdict $name "ideal" "not judged yet" 0
  }
} else {
  # Arrivals are the late ones, derate included, of the rising clock edge at each register and macro clock pin.
  set partition_times {}
  set top_times {}
  set axi_times {}
  foreach pin [all_registers -clock_pins -clock clk] {
    set name [get_full_name $pin]
    if {[string match $divider/* $name]} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {[regexp {^u_part[0-7]/} $name]} {
      lappend partition_times $time
    } else {
      lappend top_times $time
    }
  }
  foreach pin [all_registers -clock_pins -clock axi_clk] {
    lappend axi_times [get_property $pin arrival_max_rise]
  }
  if {![llength $partition_times] || ![llength $top_times] || ![llength $axi_times]} {
    stop "no clk register found in the partitions, the top or the axi_clk branch"
  }

  set all_times [concat $partition_times $top_times $axi_times]
  set insertion [tcl::mathfunc::max {*}$all_times]
  set spread [expr {[tcl::mathfunc::max {*}$partition_times] - [tcl::mathfunc::min {*}$partition_times]}]
  set mean [expr {[tcl::mathop::+ {*}$partition_times] / [llength $partition_times]}]
  set top_offset [tcl::mathfunc::max {*}[lmap time $top_times {expr {abs($time - $mean)}}]]
  set axi_offset [tcl::mathfunc::max {*}[lmap time $axi_times {expr {abs($time - $mean)}}]]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_times]}]

  puts [format "registers: %d in the partitions, %d top on clk, %d on axi_clk; partition mean %.1f ps" \
          [llength $partition_times] [llength $top_times] [llength $axi_times] $mean]
  verdict "clk insertion" [format "%.1f ps" $insertion] "at most 595 ps" [expr {$insertion <= 595}]
  verdict "partition register spread" [format "%.1f ps" $spread] "at most 50 ps" [expr {$spread <= 50}]
  verdict "top sinks against partition mean" [format "%.1f ps" $top_offset] "within 40 ps" [expr {$top_offset <= 40}]
  verdict "axi_clk registers against mean" [format "%.1f ps" $axi_offset] "within 40 ps" [expr {$axi_offset <= 40}]
  verdict "skew through the hierarchy" [format "%.1f ps" $skew] "at most 100 ps" [expr {$skew <= 100}]
}

puts "paths in $report, [expr {[clock seconds] - $start}] s"
if {$failures} {
  puts "FLAT TIMING FAIL: $failures of the figures above"
  exit 1
}
puts "FLAT TIMING PASS"
exit 0
