# ROUTED PARASITICS
# The cuts get the kit's via resistances (setRC.tcl), as sign-off's extraction gives them, whatever the database
# carries. The extraction is then written out and read back, because timed from memory the partition's registers
# were clocked 45 ps earlier than from the same parasitics read as SPEF, as sign-off reads them (mean 179.6 against
# 224.9 ps at SS on partition route 5). The views written from memory had set the top's trunk 45 ps short.
proc extract_routed {spef {corners {}}} {
  set file [open $::platform/setRC.tcl]
  set text [read $file]
  close $file
  set cuts 0
  foreach {line layer resistance} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} {
      error "setRC.tcl names via layer $layer, which the technology does not have"
    }
    # setRC.tcl gives kilohms, the technology takes ohms.
    $cut setResistance [expr {$resistance * 1000.0}]
    incr cuts
  }
  if {!$cuts} {
    error "no via resistance found in $::platform/setRC.tcl"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "no SPEF written to $spef: the database has no routed wires"
  }
  if {[llength $corners]} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}
