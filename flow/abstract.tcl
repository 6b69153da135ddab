source flow/kit.tcl
source flow/checks.tcl
set build $::env(LEVEL_DIR)
set design $::env(DESIGN)
read_db $build/final.odb
read_constraints $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# ROUTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# VIEWS
# Each corner's Liberty is written in a session that loads that corner alone. With several corners loaded, the
# fast view takes the slow clock-to-output and hides hold misses at the top.
write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
