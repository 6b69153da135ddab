source flow/corners.tcl
source flow/checks.tcl
set build $::env(LEVEL_DIR)
read_db $build/eco.odb

# FILL
# Plain fillers only, because decap cells placed after routing can break spacing to the wires. Each threshold
# voltage has its own implant layer, so every flavour's fillers are offered.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
