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
