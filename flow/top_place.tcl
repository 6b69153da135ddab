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
