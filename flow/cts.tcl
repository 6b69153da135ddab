source flow/corners.tcl
source flow/checks.tcl
set build $::env(LEVEL_DIR)
read_db $build/spares.odb
read_constraints $::env(SDC)

source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# CLOCK WIRES
# The tree is routed on M5 and M6, whose resistance is well under the platform's default clock estimate.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The register files' clock pins are taken off the clock net before the tree is built. Left on it, the tree
# builder gives them a macro tree of their own, clocked well ahead of the registers that talk to them.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach term [$clock_net getITerms] {
  if {[[[$term getInst] getMaster] isBlock]} {
    lappend macro_pins $term
  }
}
foreach term $macro_pins {
  $term disconnect
}
puts "[llength $macro_pins] macro clock pins held off the tree"

# TREE
# SLVT buffers keep the insertion inside the partition's 290 ps budget. Levels are balanced across the clock gates:
# without it the registers' arrivals spread 81 ps at the tree and 83 ps after routing, against a 50 ps share.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -balance_levels -apply_ndr none

# Each macro clock pin gets a buffer of its own, a twin of the leaf buffer of the nearest ungated register and
# driven from the same net, so the register file is clocked with that leaf's registers. Leaves behind a clock gate
# are skipped, so the register files stay on the free-running clock. Hung on the leaf net itself, the pin's load
# slowed the leaf's edge to 104 ps at TT (run record on the first routed partition).
proc free_leaves {} {
  set leaves {}
  set pending [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} {
        continue
      }
      set master [[$term getInst] getMaster]
      set name [$master getName]
      if {[string match BUF* $name] || [string match INV* $name]} {
        foreach output [[$term getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match *DFF* $name] || [string match SDF* $name]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaves [free_leaves]
set units [$block getDbUnitsPerMicron]
set macro_buffers 0
foreach term $macro_pins {
  set inst [$term getInst]
  set box [$inst getBBox]
  set pin_box [$term getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net $leaves {
    foreach sink [$net getITerms] {
      set sink_master [[[$sink getInst] getMaster] getName]
      if {![string match *DFF* $sink_master] && ![string match SDF* $sink_master]} {
        continue
      }
      lassign [[$sink getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  set driver [$best getFirstOutput]
  set leaf_buffer [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "the leaf net [$best getName] for [$inst getName] has no buffer driving it"
  }
  set name "clkmacro_buf_[incr macro_buffers]"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $term connect $net
  # Just outside the macro's edge beside its clock pin, past the halo; detailed placement legalizes it.
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - round(2.5 * $units)}]
  } else {
    set x [expr {[$box xMax] + round(1.5 * $units)}]
  }
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$leaf_buffer getMaster] getWidth]))}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "[$inst getName]/[[$term getMTerm] getName] on $name, twin of [$leaf_buffer getName] ([$best getName])"
}

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so the port delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# CLOCK BALANCE
# The builder balances buffer levels, not delays. On partition route 4 the registers' arrivals spread 68 ps at SS,
# nearly all of it between clock gate groups whose gates hang one buffer level apart (group means 227 to 274 ps, each
# group within 7 ps of its mean). Every leaf is brought to the latest leaf's mean arrival.
source flow/balance.tcl
set target [balance_leaves 5 "" {}]
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

# Legalization moves the new stages and the cells around them, and the arrivals move too: on the first rebuild of
# release 1.1 the leaves' means spread 249.0 to 279.7 ps in the last round and 250.5 to 284.0 ps once legal. A second
# balance to the same target on the legal placement takes up what the first could not reach, and also speeds up
# the leaves that legalization left late.
balance_leaves 3 $target {} 1
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

global_connect
check_stage cells
write_db $build/tree.odb
