source flow/corners.tcl
source flow/checks.tcl
source flow/extract.tcl
set build $::env(LEVEL_DIR)
read_db $build/route.odb
file mkdir $build/reports
set ::clock_tree_built 0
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
read_port_budgets $::env(SDC)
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

# LEAF BALANCE
# The top's leaves are balanced at the tree stage on placement estimates, to the partitions' mean register arrival.
# Routed, and after the trunk balance above, the top's registers on clk reached 39.1 ps at SS and 41.7 ps at FF
# before the partitions' flat mean (top route 4), against the 40 ps window. Leaf cells whose registers are early
# are made slower by threshold voltage, as the tree stage does, which keeps wires and footprints. A cell is left as
# it is when the registers below it launch a path with less than 30 ps of setup at SS.
set late_groups {}
set partition_names [lmap name [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}] {file tail $name}]
set partition_pins [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in $partition_names ? [get_pins "[$inst getName]/clk"] : [continue]}
}]
if {[llength $partition_pins]} {
  source flow/top_clock.tcl
  source flow/balance.tcl
  set divider_pin [clock_register axi_clk]
  set forward_pin [clock_register axi_clk_out]
  # The lockup latch at the end of the generators' chain hangs on their branch and is held with them.
  set branch_pins {}
  foreach pin [list $divider_pin $forward_pin] {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {[get_property $load is_register_clock]} {
        lappend branch_pins $load
      }
    }
  }
  set ::fixed_sinks [lmap pin [concat $partition_pins $branch_pins] {
    string map {\\ {}} [get_full_name $pin]
  }]
  proc registers_below {inst} {
    set registers {}
    set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      return {}
    }
    foreach term [[$output getNet] getITerms] {
      set load [$term getInst]
      if {[$term getIoType] ne "INPUT"} {
        continue
      }
      if {[tree_cell $load]} {
        lappend registers {*}[registers_below $load]
      } elseif {![[$load getMaster] isBlock]} {
        lappend registers [get_pins "[$load getName]/[[$term getMTerm] getName]"]
      }
    }
    return $registers
  }
  set leaf_setup_margin 30.0
  set leaf_rounds 5
  for {set round 1} {$round <= $leaf_rounds} {incr round} {
    set arrivals [sink_arrivals]
    clock_tree $arrivals
    set target [expr {[dict get [arrival_spread $partition_pins] mean] + [partition_insertion SS]}]
    set times {}
    foreach terms [dict values $::sinks_of] {
      foreach term $terms {
        lappend times [dict get $arrivals [string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"]]
      }
    }
    puts [format "leaf balance round %d: %d top registers on clk %.1f to %.1f ps, mean %.1f ps, at SS (target %.1f ps)" $round \
      [llength $times] [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $target]
    if {$round == $leaf_rounds} {
      break
    }
    set ::needs [dict create root 0.0]
    foreach inst [dict get $::children_of root] {
      leaf_need $inst $target
    }
    set swapped 0
    set guarded 0
    dict for {inst need} $::needs {
      if {$inst eq "root" || $need > 1000.0} {
        continue
      }
      set parent [dict get $::parent_of $inst]
      set own [expr {$need - [dict get $::needs $parent]}]
      set master [[$inst getMaster] getName]
      set slower [string map {_SL _L _L _R} $master]
      if {$own < 8.0 || $slower eq $master || [string match *_R $master] || ![regexp {^BUF} $master]} {
        continue
      }
      set registers [registers_below $inst]
      set paths [find_timing_paths -path_delay max -corner SS -from $registers]
      if {[llength $paths] && [get_property [lindex $paths 0] slack] < $leaf_setup_margin} {
        incr guarded
        continue
      }
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $slower]
      $inst setDoNotTouch $held
      incr swapped
    }
    puts "leaf balance round $round: $swapped cells one threshold voltage slower, $guarded left for setup"
    if {!$swapped} {
      break
    }
  }

  # LATE LEAVES
  # A counter's registers spread along the spine up to 140 um from their clock gate, and repair at global route
  # drove the farthest from one repeater 136 um away: 515.7 ps at SS, 55 ps after the partitions' mean, and 116.7 ps
  # of clock pin slew at TT (top route 5). With those moved, counter 30's register at 29.8 ps after the target still
  # had 62.0 ps, so registers more than 20 ps after the target, whose driver stands over 60 um away, take a chain of
  # delay stages from the lowest cell above them that is early enough for one stage, with the stages spread from
  # that cell to the registers' centre.
  set units [$block getDbUnitsPerMicron]
  set stage_delay 26.0
  set by_driver [dict create]
  dict for {inst terms} $::sinks_of {
    foreach term $terms {
      set arrival [dict get $arrivals [string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"]]
      lassign [$term getAvgXY] found x y
      lassign [[[$term getNet] getFirstOutput] getAvgXY] found driver_x driver_y
      if {$arrival > $target + 20.0 && (abs($x - $driver_x) + abs($y - $driver_y)) / $units > 60.0} {
        dict lappend by_driver $inst $term
      }
    }
  }
  dict for {inst terms} $by_driver {
    set source [dict get $::parent_of $inst]
    while {$source ne "root" && [string match clk_* [$source getName]] == 0} {
      set output [lindex [lmap term [$source getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      set arrival [get_property [get_pins "[$source getName]/[[$output getMTerm] getName]"] arrival_max_rise]
      if {$arrival <= $target - $stage_delay - 10.0} {
        break
      }
      set source [dict get $::parent_of $source]
    }
    if {$source eq "root" || [string match clk_* [$source getName]]} {
      puts "late leaf: [llength $terms] registers on [$inst getName] left, no cell above them is early enough"
      continue
    }
    set count [expr {max(1, int(round(($target - $arrival - 10.0) / $stage_delay)))}]
    set xs [lmap term $terms {lindex [$term getAvgXY] 1}]
    set ys [lmap term $terms {lindex [$term getAvgXY] 2}]
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
    puts [format "late leaf: %d registers on %s take %d stages from %s (%.1f ps)" [llength $terms] [$inst getName] \
      $count [$source getName] $arrival]
    lappend late_groups [list $source $count $centre $terms]
  }
}

# HOLD ENDPOINTS
# Hold repair before routing leaves a few endpoints in every round (RSZ-0064). Each endpoint still under the margin
# at FF gets a delay cell in front of its pin, placed beside it, as long as setup at SS keeps its own margin. Flat
# timing reads hold inside a block a few ps worse than the block alone, hence the margin.
set hold_margin 5.0
# A delay cell costs about 65 ps of setup at SS. An endpoint with less room takes a BUFx2, which cost 29 to 42 ps at
# SS for 12 to 19 ps of hold at FF on two chain heads of the first release 1.3 partition. There, scan_in[3] and
# scan_in[2] reached u_burst_track/u_record/g_history[37].count_q_reg[1]/SI and u_part_regs/cfg_ack_reg/SI at -5.4 and
# -1.9 ps with 75.9 and 51.4 ps of setup, both left alone under the delay cell's rule, and missed hold in every mode.
set setup_margin 20.0
set delay_cell HB2xp67_ASAP7_75t_R
set small_delay_cell BUFx2_ASAP7_75t_R
set cell_of [dict create]
set units [$block getDbUnitsPerMicron]
set candidates {}
foreach path [find_timing_paths -path_delay min -corner FF -slack_max $hold_margin -group_path_count 2000 \
    -endpoint_path_count 1] {
  lappend candidates [get_property $path endpoint] [get_property $path slack]
}

# A later search frees these paths, so the endpoints and slacks are taken out first.
set endpoints {}
foreach {pin slack} $candidates {
  set name [get_full_name $pin]
  if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
    puts [format "ECO hold: %s left alone (%.1f ps), not a cell input" $name $slack]
    continue
  }
  set setup_paths [find_timing_paths -path_delay max -corner SS -to $pin]
  set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e9}]
  if {$setup >= $setup_margin + 60.0} {
    set cell $delay_cell
  } elseif {$setup >= $setup_margin + 30.0} {
    set cell $small_delay_cell
  } else {
    puts [format "ECO hold: %s left alone (%.1f ps), setup %.1f ps leaves no room" $name $slack $setup]
    continue
  }
  puts [format "ECO hold: %s at %.1f ps, setup %.1f ps: %s" $name $slack $setup $cell]
  lappend endpoints $pin
  dict set cell_of $name $cell
}

# LONG NETS
# Repair at global route keeps a slew margin, yet detailed routing took two nets of top route 4 far past it: a scan
# input to a chain head 464 um away behind one repeater (695 ps), and a partition output 245 um from its load with
# none (383 ps). Each cell input over the limit less ECO_SLEW_MARGIN percent at SS, on routed parasitics, gets
# repeaters on the line from its driver, one every 150 um and at least one, and a driver's own output over the limit
# gets a stronger cell. Drivers are first made faster by threshold voltage alone, and only the pins still over the
# limit go on.
set slew_limit 320.0    ;# the constraints' max_transition
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]
proc slew_report {} {
  set_max_transition [expr {$::slew_limit * (1.0 - $::slew_margin / 100.0)}] [current_design]
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set report [utl::redirectStringEnd]
  set_max_transition $::slew_limit [current_design]
  return $report
}
set report [slew_report]

# The driver of a cell input over the limit first takes the SLVT cell of its own size, which keeps its footprint and
# its wires. A larger cell in its place can leave the router stuck: BUFx8 for a BUFx6f scan-enable buffer in
# u_read_delay left 18 shorts on its two nets in the first release run of 1.1, and neither the router's iterations
# nor a whole new route of the partition cleared them. Its SLVT twin took the pin from 359.6 to 339.8 ps, so a pin
# still over the limit on a short net takes a repeater too.
set faster_drivers 0
foreach {line name limit slew} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $report] {
  set split [string last / $name]
  if {$split < 0} {
    continue
  }
  set inst [$block findInst [string map {/ \\/ [ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]]
  if {$inst eq "NULL"} {
    error "ECO slew: no instance for $name"
  }
  set term [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {[$term isOutputSignal] || [$term getNet] eq "NULL"} {
    continue
  }
  set driver [[$term getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} {
    continue
  }
  set faster [[ord::get_db] findMaster ${stem}SL]
  if {$faster eq "NULL"} {
    continue
  }
  puts [format "ECO slew: %s at %.1f ps, driver %s from %s to %s" $name $slew [[$driver getInst] getName] $master \
    [$faster getName]]
  set held [[$driver getInst] isDoNotTouch]
  [$driver getInst] setDoNotTouch 0
  [$driver getInst] swapMaster $faster
  [$driver getInst] setDoNotTouch $held
  incr faster_drivers
}
if {$faster_drivers} {
  set report [slew_report]
}

proc pin_point {term} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  if {[string match *dbBTerm* $term]} {
    set box [[lindex [$term getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  }
  lassign [$term getAvgXY] found x y
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# A repeater that would fall on a partition goes to the nearest point outside it.
proc outside_blocks {x y} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($units) - 1.0}]
    set y0 [expr {[$box yMin] / double($units) - 1.0}]
    set x1 [expr {[$box xMax] / double($units) + 1.0}]
    set y1 [expr {[$box yMax] / double($units) + 1.0}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc stronger_master {master} {
  if {![regexp {^(.*x)([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> stem drive fast suffix]} {
    return ""
  }
  foreach size {2 3 4 5 6 8 10 12 16 20 24} {
    if {$size <= $drive} {
      continue
    }
    foreach flavour [list $fast f ""] {
      set found [[ord::get_db] findMaster "$stem$size$flavour$suffix"]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return ""
}

set repeater_cell BUFx4_ASAP7_75t_R
set repeater_pitch 150.0
set long_pins {}
set weak_drivers {}
foreach {line name limit slew} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $report] {
  set split [string last / $name]
  if {$split < 0} {
    puts [format "ECO slew: port %s at %.1f ps left alone" $name $slew]
    continue
  }
  set inst [$block findInst [string map {/ \\/ [ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]]
  if {$inst eq "NULL"} {
    error "ECO slew: no instance for $name"
  }
  set term [$inst findITerm [string range $name [expr {$split + 1}] end]]
  set net [$term getNet]
  if {[$term isOutputSignal]} {
    set driver $term
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set driver [lindex [$net getBTerms] 0]
    }
  }
  lassign [pin_point $driver] x0 y0
  lassign [pin_point $term] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {![$term isOutputSignal]} {
    if {[lsearch -exact $long_pins $term] < 0} {
      puts [format "ECO slew: %s at %.1f ps, %.0f um from its driver" $name $slew $length]
      lappend long_pins $term
    }
  } elseif {[string match *dbITerm* $driver] && ![[[$driver getInst] getMaster] isBlock]} {
    if {[lsearch -exact $weak_drivers [$driver getInst]] < 0} {
      puts [format "ECO slew: %s at %.1f ps, driver %s made stronger" $name $slew [[$driver getInst] getName]]
      lappend weak_drivers [$driver getInst]
    }
  } else {
    puts [format "ECO slew: %s at %.1f ps left alone, its driver is a port or a partition" $name $slew]
  }
}

proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

if {[llength $endpoints] || [llength $long_pins] || [llength $weak_drivers] || [llength $late_groups]} {
  global_route -start_incremental
  set earlier {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $weak_drivers $inst] < 0} {
      lappend earlier $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set touched {}

  # Late leaves: each chain hangs on the source cell's output net and takes the registers from their driver. A
  # driver left with no load is removed.
  set late_index 0
  foreach group $late_groups {
    lassign $group source count centre terms
    set output [lindex [lmap term [$source getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    set net [$output getNet]
    lappend touched $net
    lassign [$output getAvgXY] found x0 y0
    lassign $centre x1 y1
    for {set stage 1} {$stage <= $count} {incr stage} {
      set name eco_clock_stage_[incr late_index]
      set buffer [odb::dbInst_create $block $::balance_master $name]
      set next [odb::dbNet_create $block ${name}_net]
      $next setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $next
      set fraction [expr {double($stage) / $count}]
      $buffer setLocation [expr {int($x0 + $fraction * ($x1 - $x0))}] [expr {int($y0 + $fraction * ($y1 - $y0))}]
      $buffer setPlacementStatus PLACED
      set net $next
    }
    foreach term $terms {
      set old [$term getNet]
      lappend touched $old
      $term disconnect
      $term connect $net
      set driver [$old getFirstOutput]
      if {[llength [lmap load [$old getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]] == 0 && $driver ne "NULL"} {
        set dead [$driver getInst]
        set input [[$dead findITerm A] getNet]
        lappend touched $input
        set touched [lsearch -all -inline -not -exact $touched $old]
        odb::dbInst_destroy $dead
        odb::dbNet_destroy $old
      }
    }
    lappend touched $net
  }
  puts "late leaf: $late_index delay stages"

  # Drivers are swapped in place and legalized with the new cells, so every net on them is routed again.
  foreach inst $weak_drivers {
    set master [stronger_master [[$inst getMaster] getName]]
    if {$master eq ""} {
      puts "ECO slew: no stronger cell than [[$inst getMaster] getName] for [$inst getName]"
      continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $held
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && ([$term isInputSignal] || [$term isOutputSignal])} {
        lappend touched [$term getNet]
      }
    }
  }

  # Repeaters are inserted from the load back towards the driver, each on the pin of the one before.
  set index 0
  foreach term $long_pins {
    set net [$term getNet]
    lappend touched $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set driver [lindex [$net getBTerms] 0]
    }
    lassign [pin_point $driver] x0 y0
    lassign [pin_point $term] x1 y1
    set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $repeater_pitch)) - 1)}]
    set load [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    for {set step $count} {$step >= 1} {incr step -1} {
      set fraction [expr {double($step) / ($count + 1)}]
      set point [outside_blocks [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
      incr index
      insert_buffer -buffer_cell $repeater_cell -load_pins $load -location $point \
        -buffer_name eco_repeater_$index -net_name eco_repeater_net_$index
      set repeater [[[sta::sta_to_db_pin $load] getNet] getFirstOutput]
      lappend touched [[sta::sta_to_db_pin $load] getNet]
      set load [get_pins "[[$repeater getInst] getName]/A"]
    }
  }
  puts "ECO slew: $index repeaters, [llength $weak_drivers] stronger drivers"

  # insert_buffer appends a number to the names given, so the new net is read back from the pin.
  set index 0
  foreach pin $endpoints {
    set db_pin [sta::sta_to_db_pin $pin]
    lappend touched [$db_pin getNet]
    lassign [[$db_pin getInst] getLocation] x y
    # A partition's pin takes its cell on the rows beside it: twelve rows lie between the front-end pins and the die
    # edge, and the spine faces the other pins.
    if {[[[$db_pin getInst] getMaster] isBlock]} {
      lassign [$db_pin getAvgXY] found x y
    }
    incr index
    insert_buffer -buffer_cell [dict get $cell_of [get_full_name $pin]] -load_pins $pin -location [list [expr {double($x) / $units}] \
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
  # A detailed_route that stops on DRT-1231 leaves the router's state in the session half-built: in the first release
  # run of 1.1 the next route in the same session began with the stopped pass's 18 violations and kept them through
  # 64 iterations, and so did a whole new route. Each attempt therefore runs in a session of its own on the edited
  # database (flow/eco_route.tcl), after taking up the wires of every net that the attempts before it named: the
  # nets of pins left without an access point, and those of any violation left. Routed so, in a fresh session with
  # the stopped pin's net taken up, that partition converged to no violation.
  write_db $build/eco_edit.odb
  set file [open $build/eco_endpoints.txt w]
  puts $file [join [lmap pin $endpoints {get_full_name $pin}] \n]
  close $file
  close [open $build/eco_ripup.txt w]
  for {set attempt 1} {1} {incr attempt} {
    set log $build/eco_route_$attempt.log
    set ::env(ECO_ATTEMPT) $attempt
    set failed [catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $log flow/eco_route.tcl \
      > $build/eco_route_$attempt.out 2>@1} message]
    set file [open $log]
    set output [read $file]
    close $file
    puts -nonewline $output
    if {!$failed} {
      break
    }
    if {![regexp -line {^ECO route: attempt \d+ leaves \d+ nets} $output] || $attempt == 4} {
      error "ECO route: attempt $attempt failed ($message), see $log"
    }
  }
  puts "ECO route: routed in attempt $attempt"
  puts "ECO hold: [llength $endpoints] delay cells"
} else {
  puts "ECO hold: 0 delay cells"
  check_stage cells
  write_db $build/eco.odb
  report_worst_slack -min
  report_worst_slack -max
}
