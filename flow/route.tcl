source flow/corners.tcl
source flow/checks.tcl
set build $::env(LEVEL_DIR)
read_db $build/grt.odb
file mkdir $build/reports

# DETAILED ROUTE
# Antennas are left to sign-off: the ASAP7 technology LEF has no antenna rules, and the check took an hour here.
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

write_db $build/route.odb
