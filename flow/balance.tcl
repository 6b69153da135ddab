# LEAF BALANCE
# Every leaf net of the clock tree is brought to a target arrival by delay stages in front of the highest tree cell
# whose leaves all need the delay. Each round adds whole stages below what is still needed, up to 9 ps over it, at
# the stage delay measured on the stages already placed, and makes up what is under a stage by the cell's threshold
# voltage. The sinks that are given as held (a partition's clk pin, a clock generator), and blocks that have no
# register arrival, hold every cell above them in place.
set ::balance_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set ::balance_buffers 0

proc tree_cell {inst} {
  return [regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]
}

proc sink_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      dict set arrivals [string map {\\ {}} [get_full_name $pin]] $arrival
    }
  }
  return $arrivals
}

# Tree cells with their parent and input pin, and the mean arrival of the sinks each one drives directly.
proc clock_tree {arrivals} {
  set ::parent_of [dict create]
  set ::input_of [dict create]
  set ::children_of [dict create]
  set ::mean_of [dict create]
  set ::sinks_of [dict create]
  set ::fixed_of [dict create]
  set pending [list [list [[[ord::get_db_block] findBTerm clk] getNet] root]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parent
    set pending [lrange $pending 1 end]
    set sum 0.0
    set count 0
    set sinks {}
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} {
        continue
      }
      set inst [$term getInst]
      if {[tree_cell $inst]} {
        dict set ::parent_of $inst $parent
        dict set ::input_of $inst $term
        dict lappend ::children_of $parent $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $inst]
          }
        }
      } else {
        set key [string map {\\ {}} "[$inst getName]/[[$term getMTerm] getName]"]
        if {$key in $::fixed_sinks} {
          dict set ::fixed_of $parent 1
        } elseif {[dict exists $arrivals $key]} {
          set sum [expr {$sum + [dict get $arrivals $key]}]
          incr count
          lappend sinks $term
        } elseif {[[$inst getMaster] isBlock]} {
          dict set ::fixed_of $parent 1
        }
      }
    }
    if {$count && $parent ne "root"} {
      dict set ::mean_of $parent [expr {$sum / $count}]
      dict set ::sinks_of $parent $sinks
    }
  }
}

# The delay that every leaf below a tree cell still needs, in ps. A leaf already past the target needs none, so its
# siblings are raised to the target and no further.
proc leaf_need {inst target} {
  set need 1e9
  if {[dict exists $::mean_of $inst]} {
    set need [expr {max(0.0, $target - [dict get $::mean_of $inst])}]
  }
  if {[dict exists $::fixed_of $inst]} {
    set need 0.0
  }
  if {[dict exists $::children_of $inst]} {
    foreach child [dict get $::children_of $inst] {
      set need [expr {min($need, [leaf_need $child $target])}]
    }
  }
  dict set ::needs $inst $need
  return $need
}

# How far every leaf below a tree cell is past the target, in ps, the mirror of leaf_need.
proc leaf_excess {inst target} {
  set excess 1e9
  if {[dict exists $::mean_of $inst]} {
    set excess [expr {max(0.0, [dict get $::mean_of $inst] - $target)}]
  }
  if {[dict exists $::fixed_of $inst]} {
    set excess 0.0
  }
  if {[dict exists $::children_of $inst]} {
    foreach child [dict get $::children_of $inst] {
      set excess [expr {min($excess, [leaf_excess $child $target])}]
    }
  }
  dict set ::excesses $inst $excess
  return $excess
}

# A chain of delay stages from the driving net, placed at x y; returns the chain's output net.
proc delay_chain {net count x y} {
  set first "clkbalance_buf_[expr {$::balance_buffers + 1}]"
  for {set index 0} {$index < $count} {incr index} {
    set name "clkbalance_buf_[incr ::balance_buffers]"
    set buffer [odb::dbInst_create [ord::get_db_block] $::balance_master $name]
    set next [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $next
  }
  lappend ::chains [list $first $name $count]
  return $net
}

# The target is the latest leaf's mean arrival when none is given. Rounds are counted with the final measurement.
# With faster set, the highest tree cell whose leaves are all past the target by the swap threshold or more is also
# made one threshold voltage faster, a step a round.
proc balance_leaves {rounds target fixed_sinks {faster 0}} {
  set ::fixed_sinks $fixed_sinks
  set ::chains {}
  set balance_step 26.0
  set stage_overshoot 9.0
  set swap_threshold 8.0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set stage_delays {}
    foreach chain $::chains {
      lassign $chain first last count
      set delay [expr {[get_property [get_pins $last/Y] arrival_max_rise] - [get_property [get_pins $first/A] arrival_max_rise]}]
      lappend stage_delays [expr {$delay / $count}]
    }
    if {[llength $stage_delays]} {
      set balance_step [expr {[tcl::mathop::+ {*}$stage_delays] / [llength $stage_delays]}]
    }
    clock_tree [sink_arrivals]
    set means [dict values $::mean_of]
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}$means]
    }
    set order [lsort -real -stride 2 -index 1 [dict get $::mean_of]]
    puts [format "clock balance round %d: %d leaf nets, means %.1f to %.1f ps (target %.1f ps), stage %.1f ps" $round \
      [llength $means] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target $balance_step]
    puts "  earliest leaf [[lindex $order 0] getName], latest [[lindex $order end-1] getName]"
    if {$round == $rounds} {
      break
    }
    set ::needs [dict create root 0.0]
    foreach inst [dict get $::children_of root] {
      leaf_need $inst $target
    }
    set inserted 0
    set swapped 0
    set ::chains {}
    # With faster set, the cells are visited from the root down, and what a cell cannot take (a clock gate, or a
    # buffer already at RVT) is carried down to the cells below it.
    set order [dict keys $::needs]
    if {$faster} {
      set order {}
      set pending [dict get $::children_of root]
      while {[llength $pending]} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend order $inst
        if {[dict exists $::children_of $inst]} {
          lappend pending {*}[dict get $::children_of $inst]
        }
      }
    }
    set carried [dict create root 0.0]
    foreach inst $order {
      set need [dict get $::needs $inst]
      if {$inst eq "root"} {
        continue
      }
      # A cell with no timed sink below it keeps the need it started with and is left alone.
      if {$need > 1000.0} {
        continue
      }
      set parent [dict get $::parent_of $inst]
      set delay [expr {$need - [dict get $::needs $parent] + ([dict exists $carried $parent] ? [dict get $carried $parent] : 0.0)}]
      set count [expr {max(0, int(($delay + $stage_overshoot) / $balance_step))}]

      # What is under a stage is made up by the cell's own threshold voltage, one step slower a round. A step adds 3 to
      # 10 ps, so a cell is swapped only for 8 ps or more.
      set left [expr {$delay - $count * $balance_step}]
      if {$left >= $swap_threshold} {
        set master [[$inst getMaster] getName]
        set slower [string map {_SL _L _L _R} $master]
        if {[regexp {^BUF} $master] && $slower ne $master && ![string match *_R $master] && ![$inst isDoNotTouch]} {
          $inst swapMaster [[ord::get_db] findMaster $slower]
          incr swapped
          set left 0.0
        }
      }
      if {$faster && $left > 0.0} {
        dict set carried $inst $left
      }
      if {!$count} {
        continue
      }
      set input [dict get $::input_of $inst]
      lassign [$inst getLocation] x y
      set net [delay_chain [$input getNet] $count $x $y]
      $input disconnect
      $input connect $net
      incr inserted $count
    }

    set sped 0
    if {$faster} {
      set ::excesses [dict create root 0.0]
      foreach inst [dict get $::children_of root] {
        leaf_excess $inst $target
      }
      dict for {inst excess} $::excesses {
        if {$inst eq "root" || $excess > 1000.0} {
          continue
        }
        set master [[$inst getMaster] getName]
        set quicker [[ord::get_db] findMaster [string map {_R _L _L _SL} $master]]
        if {$excess - [dict get $::excesses [dict get $::parent_of $inst]] < $swap_threshold
            || ![regexp {^(BUF|ICG)} $master] || [string match *_SL $master] || $quicker eq "NULL"
            || [$inst isDoNotTouch]} {
          continue
        }
        $inst swapMaster $quicker
        incr sped
      }
    }

    # Sinks that share a net with tree cells take their own chain from that net when they need more than the cells.
    dict for {inst sinks} $::sinks_of {
      if {![dict exists $::children_of $inst]} {
        continue
      }
      set delay [expr {$target - [dict get $::mean_of $inst] - [dict get $::needs $inst]}]
      set count [expr {max(0, int(($delay + $stage_overshoot) / $balance_step))}]
      if {!$count} {
        continue
      }
      set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      lassign [$inst getLocation] x y
      set net [delay_chain [$output getNet] $count $x $y]
      foreach term $sinks {
        $term disconnect
        $term connect $net
      }
      incr inserted $count
    }
    puts "clock balance round $round: $inserted buffers, $swapped cells one threshold voltage slower, $sped faster"
  }
  return $target
}
