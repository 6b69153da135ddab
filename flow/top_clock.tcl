# PIN LOCATIONS
proc pin_location {pin} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc mean_location {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# NEARBY GROUPS
# Splits pins into groups, each within reach of its first pin in x and in y.
proc nearby_groups {pins reach} {
  set seeds {}
  set groups {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set found -1
    for {set index 0} {$index < [llength $seeds]} {incr index} {
      lassign [lindex $seeds $index] seed_x seed_y
      if {abs($x - $seed_x) <= $reach && abs($y - $seed_y) <= $reach} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      lappend seeds [list $x $y]
      lappend groups [list $pin]
    } else {
      lset groups $found [concat [lindex $groups $found] [list $pin]]
    }
  }
  return $groups
}

# CLOCK ARRIVALS
# The late arrival of the rising edge in ps, derate included, as the flat timing check counts it. With both corners
# loaded it is the slow corner's. A pin that no clock reaches stops the stage, because its zero arrival would pass
# for an early one.
proc clock_arrival {pin} {
  if {![llength [get_property $pin clocks]]} {
    error "no clock reaches [get_full_name $pin]"
  }
  return [get_property $pin arrival_max_rise]
}

proc arrival_spread {pins} {
  if {![llength $pins]} {
    error "arrival_spread: no pins"
  }
  set times [lmap pin $pins {clock_arrival $pin}]
  return [dict create count [llength $times] min [tcl::mathfunc::min {*}$times] \
    mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] max [tcl::mathfunc::max {*}$times]]
}

# PARTITION INSERTION
# The partition's own insertion from its clk pin to its registers, in ps at the given corner: PART_INSERTION_PS if
# it is set, else the mean of its registers' clock arrivals that the view's session measured (BLOCK_CORNER.clock).
# With the point latest, it is the latest register, which sets the flat insertion. The midpoint of the view's clock
# tree paths (151 ps at SS) lay 50 ps under the registers' flat mean, and a trunk balanced to it left the top's
# registers early (top route 2). Flat timing derates the partition's tree like the top's, so the figure carries the
# constraints' late cell derate.
proc partition_insertion {corner {point middle}} {
  if {$point eq "middle" && [info exists ::env(PART_INSERTION_PS)]} {
    set nominal $::env(PART_INSERTION_PS)
  } else {
    set name [lindex $::env(BLOCKS) 0]_$corner.clock
    if {![file readable $name]} {
      error "no register clock arrivals for the partition at $corner: $name is missing"
    }
    set file [open $name]
    set text [read $file]
    close $file
    set key [expr {$point eq "latest" ? "register_clock_max_ps" : "register_clock_mean_ps"}]
    if {![regexp "$key (\\S+)" $text -> nominal] || ![string is double -strict $nominal]} {
      error "$name gives no $key"
    }
  }
  return [expr {1.05 * $nominal}]
}

# REGISTERS BEHIND A NET
# The clock pins of the registers that drive a net through at most four combinational cells.
proc registers_behind {net} {
  set found {}
  set pending [list $net]
  for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {![llength $driver]} {
        continue
      }
      set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      set clock_pins [lmap pin $inputs {expr {[get_property $pin is_register_clock] ? $pin : [continue]}}]
      if {[llength $clock_pins]} {
        lappend found {*}$clock_pins
      } else {
        lappend next {*}[lmap pin $inputs {get_nets -of_objects $pin}]
      }
    }
    set pending $next
  }
  return [lsort -unique $found]
}

# AXI CLOCK REGISTERS
# The divider that makes axi_clk, and the register in step with it that makes axi_clk_out, each found behind the pin
# where its clock is created. Returns the clock pin of each.
proc clock_register {clock} {
  set source [get_property [get_clocks $clock] sources]
  if {[get_cells -quiet -of_objects $source] eq ""} {
    set net [get_nets [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet] getName]]
  } else {
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"]]
  }
  set pins [registers_behind $net]
  if {[llength $pins] != 1} {
    error "expected one register behind $clock, found [llength $pins]"
  }
  return $pins
}

# CLOCK TREE SINKS
# The register clock pins that a clock net reaches through the tree's buffers. The tree builder's dummy loads drive
# no net and are passed over.
proc tree_sinks {net} {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUFx* [get_property $cell ref_name]]} {
      set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {$output ne "NULL"} {
        lappend sinks {*}[tree_sinks $output]
      }
    } elseif {[get_property $pin is_register_clock]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc tap_sinks {input} {
  tree_sinks [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $input] -filter "direction == output"]]
}

proc is_clock_gate {pin} {
  string match ICG* [get_property [get_cells -of_objects $pin] ref_name]
}

proc is_block {pin} {
  [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock
}

# BUFFERS
# Puts a buffer in front of load pins that share one net and returns the buffer's input pin.
proc buffer_loads {pins cell location name} {
  set net [expr {[llength $pins] > 1 ? [list -net [get_nets -of_objects [lindex $pins 0]]] : {}}]
  set buffer [insert_buffer -buffer_cell $cell {*}$net -load_pins $pins -location $location -buffer_name $name \
    -net_name ${name}_net]
  return [get_pins -of_objects $buffer -filter "direction == input"]
}

# CELLS OFF THE ROWS
# Repair and the tree builder put buffers along the straight line between pins, so a net from the spine to the east
# or west margin gets them over a partition or in a cut channel, where the top has no rows. The legalizer then
# searches hundreds of rows for each. Every movable cell that no row holds is moved to the nearest row, by the sum
# of its x and y distances, which is the spine, a margin or an edge strip. Returns the number moved.
proc move_onto_rows {} {
  set block [ord::get_db_block]
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    set row_height [$box dy]
  }
  set row_ys [lsort -integer [dict keys $segments]]
  set first_y [lindex $row_ys 0]
  set last_index [expr {([lindex $row_ys end] - $first_y) / $row_height}]

  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set index [expr {max(0, min($last_index, int(round(double($y - $first_y) / $row_height))))}]
    set held 0
    foreach segment [dict get $segments [expr {$first_y + $index * $row_height}]] {
      lassign $segment start end
      if {$x >= $start && $x + $width <= $end} {
        set held 1
        break
      }
    }
    if {$held} {
      continue
    }

    # Rows are searched outwards from the cell's own until they lie further away than the best point found.
    set best {}
    set best_distance inf
    for {set step 0} {$step <= $last_index} {incr step} {
      set searched 0
      foreach row_index [lsort -unique [list [expr {$index - $step}] [expr {$index + $step}]]] {
        if {$row_index < 0 || $row_index > $last_index} {
          continue
        }
        set row_y [expr {$first_y + $row_index * $row_height}]
        set dy [expr {abs($row_y - $y)}]
        if {$dy >= $best_distance} {
          continue
        }
        incr searched
        foreach segment [dict get $segments $row_y] {
          lassign $segment start end
          if {$end - $start < $width} {
            continue
          }
          set row_x [expr {max($start, min($x, $end - $width))}]
          set distance [expr {abs($row_x - $x) + $dy}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $row_x $row_y]
          }
        }
      }
      if {!$searched && $step > 0} {
        break
      }
    }
    $inst setLocation {*}$best
    incr moved
  }
  return $moved
}

# DELAY CHAINS
# Puts count buffers in series in front of a load pin, beside it.
proc add_delay {pin count cell name} {
  for {set i 0} {$i < $count} {incr i} {
    buffer_loads $pin $cell [pin_location $pin] $name
  }
}

# DELAY STAGES
# Each chain is a pin and its members, each member a pin (or none) and the registers behind it. A chain that carries
# several members is lengthened by whole stages up to its earliest member only, and never past it, and each member
# makes up the rest to the nearest stage. Returns each pin with the number of stages to add in front of it.
proc delay_stages {chains target stage_delay} {
  set stages {}
  foreach chain $chains {
    lassign $chain pin members
    set needs [lmap member $members {expr {$target - [dict get [arrival_spread [lindex $member 1]] mean]}}]
    set common [tcl::mathfunc::min {*}$needs]
    if {[llength $members] > 1} {
      set common [expr {max(0, int(floor($common / $stage_delay)))}]
    } else {
      set common [expr {max(0, int(round($common / $stage_delay)))}]
    }
    lappend stages $pin $common
    foreach member $members need $needs {
      if {[lindex $member 0] ne ""} {
        lappend stages [lindex $member 0] [expr {max(0, int(round($need / $stage_delay)) - $common)}]
      }
    }
  }
  return $stages
}
