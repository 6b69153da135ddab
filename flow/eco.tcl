source flow/corners.tcl
source flow/checks.tcl
source flow/extract.tcl
set build $::env(LEVEL_DIR)
read_db $build/route.odb
file mkdir $build/reports
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# ROUTED PARASITICS
# The kit has one set of extraction rules, so both corners read the same SPEF. Extraction rewrites every routed
# wire in its own order, and the router then reads hundreds of thousands of violations from them, so each wire is
# kept as the net's global wire meanwhile and put back afterwards.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    [odb::dbWire_create $net 1] append [$net getWire]
  }
}
extract_routed $build/eco.spef {SS FF}
foreach net [$block getNets] {
  set kept [$net getGlobalWire]
  if {$kept ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $kept
    odb::dbWire_destroy $kept
    $net setWireOrdered 0
  }
}

# HOLD ENDPOINTS
# Hold repair before routing leaves a few endpoints in every round (RSZ-0064). Each endpoint still under the margin
# at FF gets a delay cell in front of its pin, placed beside it, as long as setup at SS keeps its own margin. Flat
# timing reads hold inside a block a few ps worse than the block alone, hence the margin.
set hold_margin 5.0
set setup_margin 20.0
set delay_cell HB2xp67_ASAP7_75t_R
set units [$block getDbUnitsPerMicron]
set candidates {}
foreach path [find_timing_paths -path_delay min -corner FF -slack_max $hold_margin -group_path_count 1000 \
    -endpoint_path_count 1] {
  lappend candidates [get_property $path endpoint] [get_property $path slack]
}

# A later search frees the earlier search's paths, so the endpoints and slacks are taken out first.
set endpoints {}
foreach {pin slack} $candidates {
  set name [get_full_name $pin]
  if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
    puts [format "ECO hold: %s left alone (%.1f ps), not a cell input" $name $slack]
    continue
  }
  set setup_paths [find_timing_paths -path_delay max -corner SS -to $pin]
  set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e9}]
  if {$setup < $setup_margin + 60.0} {
    puts [format "ECO hold: %s left alone (%.1f ps), setup %.1f ps leaves no room" $name $slack $setup]
    continue
  }
  puts [format "ECO hold: %s at %.1f ps, setup %.1f ps" $name $slack $setup]
  lappend endpoints $pin
}

proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

if {[llength $endpoints]} {
  global_route -start_incremental
  set earlier {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend earlier $inst
      $inst setPlacementStatus LOCKED
    }
  }
  # insert_buffer appends a number to the names given, so the new net is read back from the pin.
  set touched {}
  set index 0
  foreach pin $endpoints {
    set db_pin [sta::sta_to_db_pin $pin]
    lappend touched [$db_pin getNet]
    lassign [[$db_pin getInst] getLocation] x y
    incr index
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list [expr {double($x) / $units}] \
      [expr {double($y) / $units}]] -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    lappend touched [$db_pin getNet]
  }
  detailed_placement
  foreach inst $earlier {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # The wires of every net whose pins changed are taken up, so that the router lays them again.
  foreach net [lsort -unique $touched] {
    destroy_wire $net
  }
  global_route -end_incremental

  # DETAILED ROUTE
  # On this routed block the router can stop with DRT-1231 on a pin of a net that the ECO never touched. The wires of
  # each net it names are taken up and the route is run again, up to three times.
  for {set attempt 1} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1} message]
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {!$failed} {
      break
    }
    if {![llength $pins] || $attempt == 3} {
      error "detailed_route: $message"
    }
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      puts "ECO route: DRT-1231 on [$net getName], its wires are taken up"
      destroy_wire $net
    }
  }
  set violations [regexp -all -inline -line {DRT-0199\]   Number of violations = (\d+)} $output]
  puts "ECO route: [lindex $violations end] violations after attempt $attempt"
  if {![llength $violations] || [lindex $violations end] != 0} {
    error "ECO route left [lindex $violations end] violations"
  }
}
puts "ECO hold: [llength $endpoints] delay cells"
check_stage cells
write_db $build/eco.odb

# ECO TIMING
# The database is written first because extraction rewrites the wires.
if {[llength $endpoints]} {
  extract_routed $build/eco.spef {SS FF}
  foreach pin $endpoints {
    set path [lindex [find_timing_paths -path_delay min -corner FF -to $pin] 0]
    puts [format "ECO hold: %s now %.1f ps at FF" [get_full_name $pin] [get_property $path slack]]
  }
}
report_worst_slack -min
report_worst_slack -max
