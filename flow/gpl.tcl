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

global_connect
check_stage floorplan
write_db $build/gpl.odb
