source flow/corners.tcl
source flow/checks.tcl
source flow/extract.tcl
set build $::env(LEVEL_DIR)
set attempt $::env(ECO_ATTEMPT)
read_db $build/eco_edit.odb
set ::clock_tree_built 0
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]

proc read_lines {path} {
  set file [open $path]
  set text [string trim [read $file]]
  close $file
  return [expr {$text eq "" ? {} : [split $text \n]}]
}

# NETS NAMED BY EARLIER ATTEMPTS
set ripup [lsort -unique [read_lines $build/eco_ripup.txt]]
if {[llength $ripup]} {
  global_route -start_incremental
  foreach name $ripup {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO route: no net $name in the edited database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "ECO route: attempt $attempt takes up the wires of [llength $ripup] nets"
}

# DETAILED ROUTE
utl::redirectStringBegin
set failed [catch {detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1} message]
set output [utl::redirectStringEnd]
puts -nonewline $output
set named {}
foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output] {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO route: no instance for $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  puts "ECO route: DRT-1231 on [$net getName]"
  lappend named [$net getName]
}
if {$failed} {
  if {![llength $named]} {
    error "detailed_route: $message"
  }
} else {
  set violations [regexp -all -inline -line {DRT-0199\]   Number of violations = (\d+)} $output]
  if {![llength $violations]} {
    error "detailed_route printed no violation count"
  }
  set count [lindex $violations end]
  puts "ECO route: $count violations after attempt $attempt"
  if {$count > 0} {
    set file [open $build/reports/eco_drc.rpt]
    set report [read $file]
    close $file
    foreach {field name} [regexp -all -inline {net:(\S+)} $report] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend named $name
      }
    }
    if {![llength $named]} {
      error "ECO route: $count violations name no signal net"
    }
  }
}
if {[llength $named]} {
  set named [lsort -unique $named]
  set file [open $build/eco_ripup.txt a]
  puts $file [join $named \n]
  close $file
  puts "ECO route: attempt $attempt leaves [llength $named] nets to route again"
  error "ECO route: attempt $attempt not clean"
}
check_stage cells
write_db $build/eco.odb

# ECO TIMING
# The database is written first because extraction rewrites the wires.
extract_routed $build/eco.spef {SS FF}
read_port_budgets $::env(SDC)
report_check_types -max_slew -violators
foreach name [read_lines $build/eco_endpoints.txt] {
  set path [lindex [find_timing_paths -path_delay min -corner FF -to [get_pins $name]] 0]
  puts [format "ECO hold: %s now %.1f ps at FF" $name [get_property $path slack]]
}
report_worst_slack -min
report_worst_slack -max
