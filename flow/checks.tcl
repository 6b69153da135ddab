# CONSTRAINTS
# read_sdc only warns about an object that matches nothing, so any STA warning while reading fails the stage.
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {$failed} {
    error "$sdc: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $output]
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings while reading, first: [lindex $warnings 0]"
  }
}

# PORT BUDGETS ON PARASITICS
# The port delays count from the register nearest the clock's mean arrival, which the constraints choose as they are
# read. Read before the wires had parasitics, they chose one up to 10 ps off the mean at FF, and the flow's hold on
# input paths differed from sign-off's, which reads its parasitics first, by as much (fe2_dq[302] into u_part2 on
# the 1.1 trial top: -8.4 ps, against -2.4 ps with the constraints read on the routed parasitics and -2.2 ps at
# sign-off under the same uncertainty). A stage after the tree therefore reads its constraints first with
# ::clock_tree_built at 0, which puts the budgets at the clock edge, and reads them again here once its wires have
# parasitics.
proc read_port_budgets {sdc} {
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}

# An endpoint that only a set_max_delay bounds (a synchronizer behind an asynchronous input) and a port that carries
# a forwarded clock are listed as unconstrained by check_setup. Both are left out here.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set output [utl::redirectStringEnd]
  set clock_sources {}
  foreach clock [all_clocks] {
    lappend clock_sources {*}[get_full_name [get_property $clock sources]]
  }
  set unconstrained {}
  foreach line [split $output "\n"] {
    if {![regexp {^  (\S+)$} $line -> name] || $name in $clock_sources} {
      continue
    }
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      set object [get_ports -quiet $name]
    }
    if {[llength $object] && [llength [find_timing_paths -to $object -path_delay max]]} {
      continue
    }
    lappend unconstrained $name
  }
  if {[llength $unconstrained]} {
    error "check_setup: [llength $unconstrained] unconstrained endpoints, first: [lrange $unconstrained 0 4]"
  }

  # The spare flip-flops have their clock pin tied low, so they are the only registers allowed without a clock.
  utl::redirectStringBegin
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  set findings {}
  set finding ""
  set listed [dict create]
  foreach line [split $output "\n"] {
    if {[regexp {^Warning: There (is|are) } $line]} {
      set finding $line
      lappend findings $finding
    } elseif {$finding ne "" && [regexp {^  (\S+)$} $line -> name]} {
      if {[string match "*unclocked*" $finding] && [string match spare_*/CLK $name]} {
        continue
      }
      dict lappend listed $finding $name
    }
  }
  set findings [lmap line $findings {
    expr {[string match "*unclocked*" $line] && ![dict exists $listed $line] ? [continue] : $line}
  }]
  if {[llength $findings]} {
    error "check_setup: [join $findings {; }]"
  }
}

# MACROS
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      error "macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach {other other_box} $placed {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macro $name overlaps $other"
      }
    }
    lappend placed $name $box
  }
}

# SUPPLIES
# The grid is checked alone until the cells are legal, then with every cell's supply pins on its rails.
proc check_supplies {grid} {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend loose "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are unconnected, first: [lindex $loose 0]"
  }
  foreach net {VDD VSS} {
    switch $grid {
      none {}
      floorplan { check_power_grid -net $net -floorplanning }
      cells { check_power_grid -net $net }
    }
  }
}

proc check_stage {grid} {
  check_constraints
  check_macros
  check_supplies $grid
}
