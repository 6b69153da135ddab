source flow/kit.tcl
source flow/checks.tcl
set build $::env(LEVEL_DIR)
read_db $build/place.odb
read_constraints constraints/dbc_part/model.sdc

source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

# VIEWS
# Each corner's Liberty is written in a session that loads that corner alone. With several corners loaded, the
# fast view takes the slow clock-to-output and hides hold misses at the top.
write_timing_model -library_name dbc_part_$corner -cell_name dbc_part $build/dbc_part_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/dbc_part.lef
}
