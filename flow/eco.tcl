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

# TRUNK BALANCE
# The top's trunk is balanced on placement estimates, where its partition clk pins stood within 5 ps. Routed, the
# west half came out slower: 153 to 160 ps against 137 to 139 ps at FF on top route 4, and the fe pins of the four
# west partitions missed hold in the test modes by about 11 ps. Each trunk cell over early pins is made slower by
# its threshold voltage alone, one step a round, which keeps its footprint and its wires.
proc trunk_below {inst} {
  set pins {}
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {[$term getIoType] ne "INPUT"} {
      continue
    }
    set load [$term getInst]
    if {[string match clk_trunk_* [$load getName]]} {
      lappend pins {*}[trunk_below $load]
    } elseif {[[$load getMaster] isBlock]} {
      lappend pins [get_pins "[$load getName]/[[$term getMTerm] getName]"]
    }
  }
  return $pins
}

set trunk [lmap inst [$block getInsts] {expr {[string match clk_trunk_* [$inst getName]] ? $inst : [continue]}}]
for {set round 1} {$round <= 6 && [llength $trunk]} {incr round} {
  set arrivals [dict create]
  foreach inst $trunk {
    foreach pin [trunk_below $inst] {
      dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
  }
  if {$round == 1} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  }
  puts [format "trunk balance round %d: partition clk pins %.1f to %.1f ps at SS (target %.1f ps)" $round \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $latest]
  if {$round == 6} {
    break
  }
  set needs [dict create]
  foreach inst $trunk {
    set below [trunk_below $inst]
    if {[llength $below]} {
      dict set needs $inst [tcl::mathfunc::min {*}[lmap pin $below {expr {max(0.0, $latest - [dict get $arrivals [get_full_name $pin]])}}]]
    }
  }
  # From the root down, a cell takes what its pins still need beyond what the cells above it take this round, at
  # about 8 ps a step, and a cell already at the slowest threshold voltage leaves it to the cells below. The target
  # stays the latest pin of the first round, so the pins rise to it from below.
  set swapped 0
  set taken [dict create]
  set pending [lmap inst [dict keys $needs] {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    expr {$driver ne "NULL" && [dict exists $needs [$driver getInst]] ? [continue] : $inst}
  }]
  foreach inst $pending {
    dict set taken $inst 0.0
  }
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set above [dict get $taken $inst]
    set master [[$inst getMaster] getName]
    set slower [string map {_SL _L _L _R} $master]
    if {[dict get $needs $inst] - $above >= 4.0 && $slower ne $master && ![string match *_R $master]} {
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $slower]
      $inst setDoNotTouch $held
      set above [expr {$above + 8.0}]
      incr swapped
    }
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
      set load [$term getInst]
      if {[$term getIoType] eq "INPUT" && [dict exists $needs $load]} {
        dict set taken $load $above
        lappend pending $load
      }
    }
  }
  puts "trunk balance round $round: $swapped cells one threshold voltage slower"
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
  # A partition pin has no row beside it at the die edge, so its hold is the trunk balance's to mend.
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    puts [format "ECO hold: %s left alone (%.1f ps), a partition pin" $name $slack]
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
