source flow/kit.tcl
source flow/checks.tcl
set build $::env(LEVEL_DIR)
read_db $build/scan.odb
read_constraints $::env(SDC)

source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# TIE CELLS
# Only the logic's tie cells are split up. The scan-in ties are RVT cells shared by a register bus until stitching.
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

# buffer_ports also leaves out the outputs that case analysis makes constant: scan_out[0:3], whose test_mode gates
# give 0 in the flow's functional mode, stayed driven by those gates on partition route 2 and failed sign-off's
# port-buffer check. They get their buffer by insert_buffer too. Repair takes a buffer out where that meets setup
# (RSZ-0059), so every output port's buffer is then kept from it.
set block [ord::get_db_block]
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
  }
}
# global_connect skips an instance that is kept from repair (ODB-0383), so the buffers get their supplies first.
global_connect
set kept 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "output port [$term getName] has no port buffer"
  }
  [$driver getInst] setDoNotTouch 1
  incr kept
}
puts "port buffers kept: $kept"

# ELECTRICAL AND SETUP REPAIR
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_last_gasp

# LEGALIZATION
# At the top, repair puts buffers along nets that cross the partitions, where there are no rows. They are moved
# up to 220 rows, half a partition, to reach the spine or a margin.
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose

global_connect
check_stage cells
write_db $build/place.odb
