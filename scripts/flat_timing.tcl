set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/checks/flat_timing"}]
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$signoff_dir/dbc_top/layout/final.v"}]
set part_netlist [expr {[info exists ::env(PART_NETLIST)] ? $::env(PART_NETLIST) : "$signoff_dir/dbc_part/layout/final.v"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "$signoff_dir/dbc_top/parasitics/$corner.spef"}]
set part_spef [expr {[info exists ::env(PART_SPEF)] ? $::env(PART_SPEF) : "$signoff_dir/dbc_part/parasitics/$corner.spef"}]
set sdc constraints/dbc_top/$mode.sdc
set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}

# BUDGETS
# Insertion is capped at SS. The skew through the hierarchy is split between the partitions and the top's sinks.
set insertion_limit 595
set skew_limit 100
set partition_skew_limit 50
set offset_limit 40

set failures 0

proc verdict {name value limit pass} {
  global failures summary
  if {!$pass} {
    incr failures
  }
  set line [format "%-42s %10s   %-20s %s" $name $value $limit [expr {$pass ? "PASS" : "FAIL"}]]
  puts $line
  lappend summary $line
}

proc stop {text} {
  puts "FLAT TIMING FAIL: $text"
  exit 1
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# A name that is neither pin nor port counts as loaded, so that it fails.
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {[llength $net] == 0 || $net eq "NULL"} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0}
}

# INPUTS
# PART_SPEF and TOP_SPEF set to "none" time the netlists without parasitics, for a trial before routing.
if {$corner ni {SS FF}} {
  stop "CORNER is $corner, not SS or FF"
}
if {$mode ni {func shift capture mbist}} {
  stop "MODE is $mode, not func, shift, capture or mbist"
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
if {($top_spef eq "none") != ($part_spef eq "none")} {
  stop "TOP_SPEF and PART_SPEF are both files or both none"
}
set with_parasitics [expr {$top_spef ne "none"}]
set inputs [concat $top_netlist $part_netlist $sdc $macro_libs]
if {$with_parasitics} {
  lappend inputs $top_spef $part_spef
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    stop "missing $file"
  }
}
file mkdir $out_dir
set start [clock seconds]
set summary {}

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
# Each partition instance takes the partition's own SPEF under its path.
if {$with_parasitics} {
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $part_spef
  }
  set parasitics "$top_spef, and $part_spef in each partition"
  set annotation $out_dir/annotation_${mode}_$corner.rpt
  report_parasitic_annotation -report_unannotated > $annotation
  set file [open $annotation]
  set text [read $file]
  close $file
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $text -> \
         unannotated names partial]} {
    stop "cannot read the parasitic annotation report $annotation"
  }

  # Unused inputs and the tree builder's dummy loads drive nothing, so they need no parasitics.
  set bare {}
  foreach name [split [string trim $names] \n] {
    if {[has_loads [string trim $name]]} {
      lappend bare [string trim $name]
    }
  }
} else {
  set parasitics "none: zero net delay and pin loads only, so every figure is optimistic"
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
if {[catch {source $sdc} message]} {
  stop "$sdc: $message"
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

puts "flat timing of dbc_top at $corner, $mode mode, $cell_count cells"
puts "top netlist $top_netlist, partition netlist $part_netlist in [llength $partitions] instances"
puts "parasitics: $parasitics"

# ANNOTATION
# A net left without parasitics, such as one whose name the SPEF spells otherwise, would make every figure optimistic.
if {$with_parasitics} {
  verdict "loaded drivers without parasitics" "[llength $bare], $partial partly" "0" \
    [expr {[llength $bare] + $partial == 0}]
  if {[llength $bare]} {
    puts "  without parasitics: [lrange $bare 0 4]"
  }
}

# SLACK
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
if {$setup_wns > 1e9 || $hold_wns > 1e9} {
  stop "no path is timed in $mode mode"
}
verdict "setup WNS" [format "%.1f ps" $setup_wns] "at least 0" [expr {$setup_wns >= 0}]
verdict "hold WNS" [format "%.1f ps" $hold_wns] "at least 0" [expr {$hold_wns >= 0}]

set report $out_dir/flat_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report

# INSERTION AND SKEW
# Insertion and skew are judged in func alone. The tree is the same in every mode, and the test modes define no
# axi_clk.
set names {partition "partition registers" top "top registers on clk" axi "axi_clk registers"}
if {$mode ne "func"} {
  puts "insertion and skew are judged in func mode"
} elseif {!$tree_built} {
  puts "clocks are ideal: $direct_sinks register clock pins hang straight on the clk nets, so no clock tree is built"
  foreach name {"clk insertion" "partition register skew" "top registers against partition mean" \
                  "axi_clk registers against partition mean" "skew through the hierarchy"} {
    verdict $name "ideal" "not judged yet" 0
  }
} else {
  # The dividers are clock generators and take no part in the skew rule: the divider register in front of the
  # axi_clk buffer, and the second divider register that runs in step with it and drives axi_clk_out (specification,
  # Clocks and modes). Both are clocked from a tap near the root on purpose.
  set dividers {}
  foreach {what pins} [list "u_clock_reset/u_axi_clk_buf" [get_pins -quiet u_clock_reset/u_axi_clk_buf/A] \
                           "axi_clk_out" [get_ports -quiet axi_clk_out]] {
    if {![llength $pins]} {
      stop "$what not found"
    }
    set found ""
    foreach cell [get_fanin -to $pins -flat -only_cells] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
          set found [get_full_name $cell]
        }
      }
    }
    if {$found eq ""} {
      stop "no divider register found in front of $what"
    }
    lappend dividers $found
  }
  # The lockup latch that ends the dividers' scan chain is clocked from their branch, so that it holds their early
  # launch (specification, Scan), and is exempt with them.
  set branch_nets {}
  foreach divider $dividers {
    lappend branch_nets [get_full_name [get_nets -of_objects [get_pins $divider/CLK]]]
  }

  # Arrivals are the late ones, derate included, of the rising clock edge at each register and macro clock pin,
  # counted from the edge at the clk port. axi_clk counts from there too, through the divider.
  set times [dict create partition {} top {} axi {}]
  foreach pin [all_registers -clock_pins -clock clk] {
    set name [get_full_name $pin]
    if {[lsearch -exact $dividers [file dirname $name]] >= 0
        || [lsearch -exact $branch_nets [get_full_name [get_nets -of_objects $pin]]] >= 0} {
      continue
    }
    set group [expr {[regexp {^u_part[0-7]/} $name] ? "partition" : "top"}]
    dict lappend times $group [get_property $pin arrival_max_rise]
  }
  foreach pin [all_registers -clock_pins -clock axi_clk] {
    dict lappend times axi [get_property $pin arrival_max_rise]
  }
  dict for {group values} $times {
    if {![llength $values]} {
      stop "no [dict get $names $group] found"
    }
  }

  set table [format "%-24s %6s %9s %9s %9s %9s" group sinks "min ps" "mean ps" "max ps" "skew ps"]
  puts $table
  lappend summary $table
  dict for {group values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set line [format "%-24s %6d %9.1f %9.1f %9.1f %9.1f" [dict get $names $group] [llength $values] $low \
                [mean $values] $high [expr {$high - $low}]]
    puts $line
    lappend summary $line
  }

  set partition_times [dict get $times partition]
  set all_times [concat {*}[dict values $times]]
  set insertion [tcl::mathfunc::max {*}$all_times]
  set partition_mean [mean $partition_times]
  set partition_skew [expr {[tcl::mathfunc::max {*}$partition_times] - [tcl::mathfunc::min {*}$partition_times]}]
  set top_offset [tcl::mathfunc::max {*}[lmap time [dict get $times top] {expr {abs($time - $partition_mean)}}]]
  set axi_offset [tcl::mathfunc::max {*}[lmap time [dict get $times axi] {expr {abs($time - $partition_mean)}}]]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_times]}]

  # The insertion cap is set at SS. At FF the same figure is shown and can only be lower.
  verdict "clk insertion" [format "%.1f ps" $insertion] "at most $insertion_limit ps" \
    [expr {$insertion <= $insertion_limit}]
  verdict "partition register skew" [format "%.1f ps" $partition_skew] "at most $partition_skew_limit ps" \
    [expr {$partition_skew <= $partition_skew_limit}]
  verdict "top registers against partition mean" [format "%.1f ps" $top_offset] "within $offset_limit ps" \
    [expr {$top_offset <= $offset_limit}]
  verdict "axi_clk registers against partition mean" [format "%.1f ps" $axi_offset] "within $offset_limit ps" \
    [expr {$axi_offset <= $offset_limit}]
  verdict "skew through the hierarchy" [format "%.1f ps" $skew] "at most $skew_limit ps" [expr {$skew <= $skew_limit}]
}

# SUMMARY
set figures $out_dir/flat_${mode}_$corner.txt
set file [open $figures w]
puts $file "flat timing of dbc_top at $corner, $mode mode, $cell_count cells"
puts $file "parasitics: $parasitics"
puts $file [join $summary \n]
close $file

puts "figures in $figures, paths in $report, [expr {[clock seconds] - $start}] s"
if {$failures} {
  puts "FLAT TIMING FAIL: $failures of the figures above"
  exit 1
}
puts "FLAT TIMING PASS"
exit 0
