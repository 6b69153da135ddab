set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source $platform/liberty_suppressions.tcl

# PHYSICAL VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]
foreach block $blocks {
  read_lef $block.lef
}

# TIMING VIEWS
foreach lib [lsort [glob build/kit/$corner/*.lib]] {
  read_liberty $lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach block $blocks {
  read_liberty ${block}_$corner.lib
}
