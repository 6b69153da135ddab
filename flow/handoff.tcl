source flow/kit.tcl
source flow/checks.tcl
source flow/extract.tcl
set build $::env(LEVEL_DIR)
set design $::env(DESIGN)
set out $::env(OUT_DIR)
set mode $::env(MODE)
read_db $build/final.odb

# ROUTED PARASITICS
# The functional session writes the hand-off SPEF. The others read their own copy and remove it.
if {$mode eq "func"} {
  extract_routed $out/$design.spef
} else {
  extract_routed $out/$design.$mode.spef
  file delete $out/$design.$mode.spef
}

# NETLIST AND SPEF
# Taps, fillers and decaps have neither logic nor timing, so the netlist leaves them out. The GDS holds them.
if {$mode eq "func"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$design.v
}

# MODE CONSTRAINTS
# The mode files place the port budgets at the mean clock arrival through a script of the sign-off tool, which the
# chip team does not have. Each mode is therefore read on the extracted layout with the tree built and written out
# again, so that the copy names a fixed reference pin and sources nothing.
set ::clock_tree_built 1
read_constraints constraints/$design/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/$design.$mode.sdc
