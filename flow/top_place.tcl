source flow/kit.tcl
source flow/checks.tcl
source flow/top_clock.tcl
set build $::env(LEVEL_DIR)
read_db $build/scan.odb
read_constraints $::env(SDC)

source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# LANE REGIONS
# The regions steer global placement only, which also puts other cells inside them (231 scan flops in lane 3 and
# 470 cells in the east margin). The legalizer keeps every cell out of a region unless it belongs to the region's
# group, whatever the region's type, and those cells had no free row within reach. The regions are removed before
# repair, and their members stay where global placement put them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# COUNTERS
# Global placement spreads each counter's registers along the spine between its partition's event pins and the read
# port: on top route 5 they stood up to 140 um from their clock gate, and the tree and the ECO needed leaf twins and
# late leaves to reach them. Each counter's gate, its registers and the cells that feed their data pins alone are
# drawn in towards the mean place that global placement gave them, until none is more than counter_reach from it.
# Legalization then spreads them out again.
set counter_reach 5.0
set members_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_sc_counters\\?/g_counter\\?\[([0-9]+)\\?\]\.(count_q_reg|u_count_gate\\?/)} [$inst getName] -> index]} {
    dict lappend members_of $index $inst
  }
}
if {[dict size $members_of] != 32} {
  error "expected 32 counters, found [dict size $members_of]"
}
proc is_member {inst members} {
  expr {[lsearch -exact $members $inst] >= 0}
}
set units [$block getDbUnitsPerMicron]
set moved 0
dict for {index members} $members_of {
  for {set depth 0} {$depth < 4} {incr depth} {
    set added {}
    foreach inst $members {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set source [$net getFirstOutput]
        if {$source eq "NULL"} {
          continue
        }
        set cell [$source getInst]
        if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock] || [is_member $cell $members]
            || [is_member $cell $added]} {
          continue
        }
        set own 1
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![is_member [$load getInst] $members]} {
                set own 0
              }
            }
          }
        }
        if {$own} {
          lappend added $cell
        }
      }
    }
    lappend members {*}$added
  }
  set xs [lmap inst $members {lindex [$inst getLocation] 0}]
  set ys [lmap inst $members {lindex [$inst getLocation] 1}]
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set reach [expr {$counter_reach * $units}]
  foreach inst $members x $xs y $ys {
    set distance [expr {hypot($x - $mean_x, $y - $mean_y)}]
    if {$distance > $reach} {
      set share [expr {$reach / $distance}]
      $inst setLocation [expr {round($mean_x + ($x - $mean_x) * $share)}] [expr {round($mean_y + ($y - $mean_y) * $share)}]
      incr moved
    }
  }
}
puts "counters: $moved cells drawn in to within $counter_reach um of their counter's mean place"

# TIE CELLS
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L

# PORT BUFFERS
# buffer_ports leaves out the inputs under case analysis, so test_mode gets its buffer by insert_buffer. The flow's
# constraints leave scan_en free, so it has its port buffer and repair builds its tree.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
foreach port {test_mode} {
  set net [get_nets -quiet $port]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -buffer_name ${port}_buffer -net_name ${port}_buffered
  }
}

# scan_out[0:35] are constant in the flow's functional mode, so buffer_ports left them driven by their test_mode
# gates on top route 3, as on the partition. They get their buffers as the partition's do, kept from repair. The
# other output buffers stay free: hold repair must reach the AXI outputs through them (RSZ-3009 when kept).
set block [ord::get_db_block]
set port_buffers {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set name [string map {[ _ ] _} [$term getName]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name ${name}_buffer \
      -net_name ${name}_buffered
    set buffer [[[$term getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      error "output port [$term getName] has no port buffer"
    }
    lappend port_buffers $buffer
  }
}
global_connect
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}
puts "port buffers inserted and kept: [llength $port_buffers]"

# ELECTRICAL AND SETUP REPAIR
# Repair leaves a net alone while case analysis holds it constant, and the flow's constraints hold test_mode at 0:
# on the first routed top its net reached the partitions and the test muxes with 1.27 ns of slew (sign-off's limit
# is 320 ps). The first electrical repair runs with test_mode free.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_last_gasp

# CELLS OFF THE ROWS
puts "[move_onto_rows] cells moved onto the rows"
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

# REPAIR ON LEGAL PLACEMENT
# A buffer moved from a partition to the spine or a margin can leave a long net behind it (the trace_trig_in paths
# fell from +10 to -53 ps so), so repair runs once more. The few buffers it adds are moved onto the rows in the same
# way.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_last_gasp
puts "[move_onto_rows] cells moved onto the rows"

# LEGALIZATION
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose

global_connect
check_stage cells
write_db $build/place.odb
