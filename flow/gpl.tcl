source flow/kit.tcl
source flow/checks.tcl
set build $::env(LEVEL_DIR)
read_db $build/pdn.odb
read_constraints $::env(SDC)

# PARASITIC ESTIMATES
source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25

# GLOBAL PLACEMENT
# At the top the timing-driven passes rebuild the Steiner trees of the broadcast nets (scan_en, the resets, the lane
# enables) again and again, and ran for over 40 minutes. The top is placed by wirelength, and its timing is left to
# the repair after placement.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set timing_driven [expr {$::env(TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# CELLS ON MACROS
# Timing-driven placement keeps the buffers of its repair wherever it left them. With the register files' derates
# from the kit, one of them (place3882) stood on a partition macro. A cell that overlaps a macro goes to the nearest
# point just outside it, and legalization finds its site later. The top's partitions are left to its placement
# stage, which moves every cell that no row holds.
set block [ord::get_db_block]
set core [$block getCoreArea]
set blocks [expr {[info exists ::env(BLOCKS)] ? [lmap name $::env(BLOCKS) {file tail $name}] : {}}]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || [[$macro getMaster] getName] in $blocks} {
    continue
  }
  set box [$macro getBBox]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    if {$x >= [$box xMax] || $x + $width <= [$box xMin] || $y >= [$box yMax] || $y + $height <= [$box yMin]} {
      continue
    }
    set places [list [list [expr {[$box xMin] - $width}] $y] [list [$box xMax] $y] \
      [list $x [expr {[$box yMin] - $height}]] [list $x [$box yMax]]]
    set best ""
    foreach place $places {
      lassign $place px py
      if {$px < [$core xMin] || $px + $width > [$core xMax] || $py < [$core yMin] || $py + $height > [$core yMax]} {
        continue
      }
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $px $py $distance]
      }
    }
    if {$best eq ""} {
      error "[$inst getName] lies on [$macro getName] with no place outside it in the core"
    }
    $inst setLocation [lindex $best 0] [lindex $best 1]
    incr moved
  }
}
puts "cells moved off macros: $moved"

global_connect
check_stage floorplan
write_db $build/gpl.odb
