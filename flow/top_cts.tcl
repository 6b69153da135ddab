source flow/corners.tcl
source flow/checks.tcl
source flow/top_clock.tcl
set build $::env(LEVEL_DIR)
read_db $build/spares.odb
read_constraints $::env(SDC)

source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The tree is routed on M5 and up, whose resistance is well under the platform's default clock estimate.
set_wire_rc -clock -layer M5

# CLOCK SINKS
set clk_net [get_nets [[[$block findBTerm clk] getNet] getName]]
set partition_pins {}
set gate_pins {}
set register_pins {}
set other_pins {}
foreach pin [get_pins -of_objects $clk_net -filter "direction == input"] {
  if {[is_block $pin]} {
    lappend partition_pins $pin
  } elseif {[is_clock_gate $pin]} {
    lappend gate_pins $pin
  } elseif {[get_property $pin is_register_clock]} {
    lappend register_pins $pin
  } else {
    lappend other_pins $pin
  }
}

# The divider that makes axi_clk and the register that makes axi_clk_out are clock generators. They leave the
# registers' taps for a branch of their own.
set divider_pin [clock_register axi_clk]
set forward_pin [clock_register axi_clk_out]
foreach pin [list $divider_pin $forward_pin] {
  set index [lsearch -exact $register_pins $pin]
  if {$index < 0} {
    error "[get_full_name $pin] is not clocked from the clk port"
  }
  set register_pins [lreplace $register_pins $index $index]
}
if {[llength $other_pins] != 1} {
  error "expected the test clock mux alone beside the registers on clk, found [llength $other_pins] pins"
}
set mux_pin [lindex $other_pins 0]
puts "clk sinks: [llength $partition_pins] partition pins, [llength $gate_pins] clock gates,\
  [llength $register_pins] registers, the axi_clk and axi_clk_out registers and the test clock mux"

# TRUNK GEOMETRY
# The partitions' clk pins stand in four columns, a pair facing each other across the spine.
set columns {}
foreach pin $partition_pins {
  lassign [pin_location $pin] x y
  dict lappend columns [expr {round($x)}] $pin
}
set columns [lmap key [lsort -integer [dict keys $columns]] {dict get $columns $key}]
if {[llength $columns] != 4 || [lsort -unique [lmap column $columns {llength $column}]] != 2} {
  error "expected four columns of two partition clk pins, found [llength $columns] columns"
}
set column_xs [lmap column $columns {lindex [mean_location $column] 0}]
set spine_y [lindex [mean_location $partition_pins] 1]
set branch_xs [list [expr {([lindex $column_xs 0] + [lindex $column_xs 1]) / 2}] \
  [expr {([lindex $column_xs 2] + [lindex $column_xs 3]) / 2}]]
set root_x [expr {([lindex $branch_xs 0] + [lindex $branch_xs 1]) / 2}]

# The pins are driven as single loads, so the partition's view must carry its own clock tree. A view written before
# that tree loads the pin with the whole internal clock net, more than any buffer of the kit may drive.
set pin [lindex $partition_pins 0]
set lib_pin [lindex [get_lib_pins */[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]] 0]
set pin_load [get_property $lib_pin capacitance]
if {$pin_load > 50.0} {
  error [format "the partition view loads its clk pin with %.0f fF: it was written before the partition's clock tree" $pin_load]
}

# CLOCK GATES
# Every gate takes the SLVT cell of twice the drive. As RVT ICGx1 cells, the gates and their trees brought the gated
# registers up to 41 ps after the partitions' mean at SS, and their 90 ps of enable setup failed the trace port's
# gates.
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    replace_cell $cell ICGx2_ASAP7_75t_SL
  }
}

# Each gate is moved to the middle of its registers, so that its output drives a short net into its own tree.
foreach pin $gate_pins {
  set cell [get_cells -of_objects $pin]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  lassign [mean_location [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]] x y
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $units - [$master getWidth] / 2.0)}] [expr {round($y * $units - [$master getHeight] / 2.0)}]
}

# TRUNK
# Built from the pins upwards: a driver beside each partition pin, a buffer on the centre line at each column,
# a branch buffer midway between the two columns of each half, a repeater halfway back to the root, the root at the
# centre, and a buffer at the port. Every pin is then the same distance and number of buffers from the port.
# The trunk uses the fastest cells, because the partitions' whole insertion budget passes through it.
set trunk_cell BUFx16f_ASAP7_75t_SL
set pin_cell BUFx12f_ASAP7_75t_SL
set tap_cell BUFx16f_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L

# Every sink of the top goes to the region of the nearest column. In each region the clock gates share one tap, and
# the ungated registers get one tap for each group that lies within 25 um, because the tree builder stops dividing a
# small net and would leave a sparse group on one leaf with up to 80 um of wire. A delay chain in front of each tap
# sets when its tree starts, and the registers behind a gate are later than the ungated ones by the gate and its tree.
set regions {}
foreach kind {gates registers} pins [list $gate_pins $register_pins] {
  foreach pin $pins {
    set x [lindex [pin_location $pin] 0]
    set nearest 0
    foreach column_x $column_xs index {0 1 2 3} {
      if {abs($x - $column_x) < abs($x - [lindex $column_xs $nearest])} {
        set nearest $index
      }
    }
    dict lappend regions ${kind}_$nearest $pin
  }
}

# Each column buffer drives its two pin drivers and one region buffer, whatever the number of taps behind it, so that
# all four columns carry the same load.
set column_inputs {}
set gate_taps {}
set register_taps {}
foreach column $columns column_x $column_xs index {0 1 2 3} {
  set region_loads {}
  if {[dict exists $regions gates_$index]} {
    set tap [buffer_loads [dict get $regions gates_$index] $tap_cell [list $column_x $spine_y] clk_tap_gates]
    lappend region_loads $tap
    dict set gate_taps $tap [dict get $regions gates_$index]
  }
  if {[dict exists $regions registers_$index]} {
    foreach group [nearby_groups [dict get $regions registers_$index] 12.5] {
      set tap [buffer_loads $group $tap_cell [mean_location $group] clk_tap_registers]
      lappend region_loads $tap
      lappend register_taps $tap
    }
  }

  set column_loads {}
  foreach pin $column {
    lassign [pin_location $pin] x y
    set inward [expr {$y < $spine_y ? 2.5 : -2.5}]
    set partition [get_full_name [get_cells -of_objects $pin]]
    lappend column_loads [buffer_loads $pin $pin_cell [list $x [expr {$y + $inward}]] clk_trunk_$partition]
  }
  lappend column_loads [buffer_loads $region_loads $trunk_cell [list $column_x $spine_y] clk_trunk_region]
  lappend column_inputs [buffer_loads $column_loads $trunk_cell [list $column_x $spine_y] clk_trunk_column]
}

set root_loads {}
foreach side {west east} pair [list [lrange $column_inputs 0 1] [lrange $column_inputs 2 3]] branch_x $branch_xs {
  set input [buffer_loads $pair $trunk_cell [list $branch_x $spine_y] clk_trunk_${side}_branch]
  lappend root_loads [buffer_loads $input $trunk_cell [list [expr {($branch_x + $root_x) / 2}] $spine_y] \
    clk_trunk_${side}_repeater]
}

# DIVIDER BRANCH
# The divider is clocked from its own branch off the root, so that axi_clk, after the divider's clock-to-output, its
# buffer, the test clock mux and its tree, still reaches the AXI registers with the partitions' registers. The
# axi_clk_out register is tapped after it, so that the host's clock leaves its pin with the AXI registers' clock. In
# test mode the mux passes clk from its other leg, which is tapped so that both legs reach the mux together.

# The divider, the inverter and buffer behind it and the mux carry the branch like trunk buffers. As the wrappers'
# RVT and LVT cells they brought the AXI registers 57 to 88 ps after the partitions' mean at SS, which no delay chain
# can take back, so they take SLVT cells and the inverter and buffer more drive.
set mux [get_cells -of_objects $mux_pin]
set divider [get_cells -of_objects $divider_pin]
set branch_cells [list $divider $mux]
set net [get_nets -of_objects [get_pins -of_objects $mux -filter "lib_pin_name == A1"]]
for {set depth 0} {$depth < 4} {incr depth} {
  set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  if {$cell eq $divider} {
    break
  }
  lappend branch_cells $cell
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
}
if {$cell ne $divider} {
  error "the axi_clk leg of [get_full_name $mux] does not lead back to [get_full_name $divider]"
}
foreach cell $branch_cells {
  set master [get_property $cell ref_name]
  regsub {^INVx[0-9]+} $master INVx2 master
  regsub {^BUFx[0-9]+f?} $master BUFx6f master
  regsub {_(R|L)$} $master _SL master
  replace_cell $cell $master
}

set mux_tap [buffer_loads $mux_pin $delay_cell [pin_location $mux_pin] clk_tap_test_mux]
set forward_tap [buffer_loads $forward_pin $delay_cell [pin_location $forward_pin] clk_tap_axi_clk_out]
lassign [pin_location $divider_pin] divider_x divider_y
set divider_tap [buffer_loads [list $divider_pin $mux_tap $forward_tap] $trunk_cell [list $divider_x $divider_y] \
  clk_divider_tap]
set load $divider_tap
set repeater_spacing 80.0
set repeaters [expr {int(ceil((abs($divider_x - $root_x) + abs($divider_y - $spine_y)) / $repeater_spacing)) - 1}]
for {set i $repeaters} {$i > 0} {incr i -1} {
  set share [expr {double($i) / ($repeaters + 1)}]
  set location [list [expr {$root_x + ($divider_x - $root_x) * $share}] [expr {$spine_y + ($divider_y - $spine_y) * $share}]]
  set load [buffer_loads $load $trunk_cell $location clk_divider_repeater]
}
lappend root_loads $load

# Behind the mux, the ungated AXI registers get a tap of their own for the same reason as the core's.
set axi_net [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]
set axi_register_pins {}
set axi_gate_pins {}
foreach pin [get_pins -of_objects $axi_net -filter "direction == input"] {
  if {[get_property $pin is_register_clock]} {
    lappend axi_register_pins $pin
  } elseif {[is_clock_gate $pin]} {
    lappend axi_gate_pins $pin
  } else {
    error "unexpected load [get_full_name $pin] on axi_clk"
  }
}
set axi_register_tap [buffer_loads $axi_register_pins $tap_cell [mean_location $axi_register_pins] clk_tap_axi_registers]

# ROOT AND PORT
set root [buffer_loads $root_loads $trunk_cell [list $root_x $spine_y] clk_trunk_root]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}]
set port_y [expr {[$port_box yMax] / double($units) + 0.5}]
buffer_loads $root $trunk_cell [list $port_x $port_y] clk_trunk_port

# LEAF TREES
# Every net that reaches a register or a clock gate gets a tree, apart from the trunk's own nets. The tree builder
# balances each net alone, and the delay chains balance the nets against each other. It leaves alone a net whose
# driver is one of its own buffer cells, so the taps use a different cell.
proc db_net_name {pin} {
  [sta::sta_to_db_net [get_nets -of_objects $pin]] getName
}
set trunk_nets [list [[[$block findBTerm clk] getNet] getName]]
foreach cell [get_cells {clk_trunk_* clk_divider_*}] {
  lappend trunk_nets [db_net_name [get_pins -of_objects $cell -filter "direction == output"]]
}
# The spare flip-flops' clock pins are tied low and take no tree.
set tree_nets {}
foreach pin [all_registers -clock_pins] {
  if {![is_block $pin] && [sta::pin_sim_logic_value $pin] ni {0 1}} {
    lappend tree_nets [db_net_name $pin]
  }
}
set all_gate_pins {}
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    set pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    lappend all_gate_pins $pin
    lappend tree_nets [db_net_name $pin]
  }
}
set tree_nets [lmap net [lsort -unique $tree_nets] {expr {$net in $trunk_nets ? [continue] : $net}}]

# The clock gates count as macros to the tree builder, which clusters them by the macro settings alone.
set tree_cell BUFx12f_ASAP7_75t_L
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $tree_cell -root_buf $tree_cell -sink_clustering_enable \
  -sink_clustering_size 16 -sink_clustering_max_diameter 25 -macro_clustering_size 8 -macro_clustering_max_diameter 60 \
  -repair_clock_nets -apply_ndr none
puts "[move_onto_rows] cells moved onto the rows"
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

# LONG LEAF WIRES
# A tree buffer put over a partition is moved to the spine, where it can land far from its registers: on top route 3
# a counter's leaf buffer drove registers up to 87 um away, and six of their clock pins reached 87 ps of slew at TT
# (limit 60 ps). The sinks more than 30 um from their leaf buffer are moved to a twin of it, placed at their centre and
# driven from the same net, so that they keep their level. repair_clock_nets cannot be used here, because it would
# also buffer the trunk and the forwarded clock, and stops on a net that is held (RSZ-3006).
set units [$block getDbUnitsPerMicron]
set reach [expr {30 * $units}]
set twins 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set far {}
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT" || [string match BUF* [[[$term getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$term getInst] getLocation] sink_x sink_y
    if {abs($sink_x - $x) + abs($sink_y - $y) > $reach} {
      lappend far $term $sink_x $sink_y
    }
  }
  if {![llength $far]} {
    continue
  }
  set name "clkleaf_twin_[incr twins]"
  set twin [odb::dbInst_create $block [$inst getMaster] $name]
  set twin_net [odb::dbNet_create $block "${name}_net"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  set sum_x 0
  set sum_y 0
  foreach {term sink_x sink_y} $far {
    $term disconnect
    $term connect $twin_net
    incr sum_x $sink_x
    incr sum_y $sink_y
  }
  set count [expr {[llength $far] / 3}]
  $twin setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $twin setPlacementStatus PLACED
  puts "[$inst getName]: $count sinks beyond 30 um moved to $name"
}
puts "[move_onto_rows] cells moved onto the rows"
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
estimate_parasitics -placement

# BALANCE
# Each chain moves a group of registers: a region's gates, a group of ungated registers, or the AXI branch, and in
# front of a gate, the AXI registers' tap or the axi_clk_out register, a member chain moves that one alone. A chain
# that carries members is set by its earliest member, and the others make up the rest.
set gate_sinks {}
foreach pin $all_gate_pins {
  set cell [get_cells -of_objects $pin]
  dict set gate_sinks $pin [tree_sinks [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
}
set chains {}
dict for {tap pins} $gate_taps {
  lappend chains [list $tap [lmap pin $pins {list $pin [dict get $gate_sinks $pin]}]]
}
foreach tap $register_taps {
  lappend chains [list $tap [list [list {} [tap_sinks $tap]]]]
}
set members [list [list $axi_register_tap [tap_sinks $axi_register_tap]]]
foreach pin $axi_gate_pins {
  lappend members [list $pin [dict get $gate_sinks $pin]]
}
lappend members [list $forward_tap [list [get_property [get_clocks axi_clk_out] sources]]]
lappend chains [list $divider_tap $members]
set mux_leg [get_pins -of_objects $mux -filter "lib_pin_name == A1"]

# The target is the partitions' mean register arrival, at the slow corner. Each round measures, lengthens the
# chains by whole stages, and legalizes the new stages.
set partition_insertion [partition_insertion SS]
set stage_delay 30.0
for {set round 1} {$round <= 6} {incr round} {
  set target [expr {[dict get [arrival_spread $partition_pins] mean] + $partition_insertion}]
  set stages [delay_stages $chains $target $stage_delay]
  lappend stages $mux_pin [expr {max(0, int(round(([clock_arrival $mux_leg] - [clock_arrival $mux_pin]) / $stage_delay)))}]
  set added {}
  foreach {pin count} $stages {
    if {$count > 0} {
      lappend added $pin $count [clock_arrival $pin]
      add_delay $pin $count $delay_cell clk_delay
    }
  }
  puts [format "balance round %d: target %.1f ps, %d chains lengthened by %d stages" $round $target \
    [expr {[llength $added] / 3}] [tcl::mathop::+ 0 {*}[lmap {pin count arrival} $added {set count}]]]
  if {![llength $added]} {
    break
  }
  move_onto_rows
  detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
  estimate_parasitics -placement
  sta::update_generated_clks
  set delays [lmap {pin count arrival} $added {expr {([clock_arrival $pin] - $arrival) / $count}}]
  set stage_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# LEAF BALANCE
# The chains set each tap by whole stages, and the builder's leaves behind one tap differ by a buffer level: on top
# route 3 the top's registers spread 347.5 to 447.1 ps flat at SS, up to 80.7 ps ahead of the partitions' mean. Every
# leaf is then brought to the same target. The partitions' pins and the two clock generators hold the trunk above them.
source flow/balance.tcl
set target [expr {[dict get [arrival_spread $partition_pins] mean] + $partition_insertion}]
set held_sinks [lmap pin [concat $partition_pins [list $divider_pin $forward_pin]] {string map {\\ {}} [get_full_name $pin]}]
balance_leaves 5 $target $held_sinks
move_onto_rows
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
estimate_parasitics -placement

# HELD CELLS
# Repair leaves the trunk, the taps and the chains as they were balanced. Their supplies are connected first, because
# global_connect skips a cell that is marked dont_touch.
global_connect
set held_cells [get_cells {clk_trunk_* clk_divider_* clk_tap_* clk_delay* clkbalance_buf_*}]
set_dont_touch $held_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $held_cells -filter "direction == output"]]

# The clocks behind the test clock mux exist once the tree is built, and the stage is checked with them.
set ::clock_tree_built 1
read_constraints $::env(SDC)
check_stage cells
write_db $build/tree.odb
