source flow/kit.tcl
source flow/checks.tcl
set build $::env(LEVEL_DIR)
read_db $build/floorplan.odb
read_constraints $::env(SDC)

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND MARGIN GRID
# The rails and the M5 and M6 straps stop at the partitions, which carry their own grid up to M6. M7 straps cross
# the whole die and join both. They land on every partition supply pin every 2.7 um, because the partitions' current
# reaches the top through 0.288 um M6 pins: at 5.4 um, the first routed top dropped 2.13% (limit 1.9%) at the middle
# of a partition with the routed partition's 42.3 mW. The top routes no signal on M7 (global route used none of it),
# so the straps may take 44% of the layer.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen puts M6 to M7 cuts 34 nm apart, under the deck's spacing, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# BUMP MESH
# The bumps stand on a 50 um grid centred on the die, VDD and VSS alternating along rows and columns, so every bump
# row and column holds pads of both nets. M8 and M9 carry a VDD and a VSS strap every eighth of the bump pitch, a
# quarter of that either side of each bump centre, which puts three straps of each net under every 16 um pad and
# gives each net a quarter of both layers.
set bump_pitch 50.0
set mesh_pitch [expr {$bump_pitch / 8}]
set mesh_width 1.6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# The offset places the centre of the first VDD strap, counted from the core edge.
proc mesh_offset {die_size core_start bump_pitch mesh_pitch width} {
  set bumps [expr {int($die_size / $bump_pitch) + 1}]
  set first_bump [expr {($die_size - ($bumps - 1) * $bump_pitch) / 2}]
  set vdd_centre [expr {$first_bump - $mesh_pitch / 4 - $core_start}]
  set offset [expr {$vdd_centre - floor($vdd_centre / $mesh_pitch) * $mesh_pitch}]
  if {$offset < $width / 2} {
    set offset [expr {$offset + $mesh_pitch}]
  }
  return [format %.3f $offset]
}

set m8_offset [mesh_offset [expr {[$die dy] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  $bump_pitch $mesh_pitch $mesh_width]
set m9_offset [mesh_offset [expr {[$die dx] / double($dbu)}] [expr {[$core xMin] / double($dbu)}] \
  $bump_pitch $mesh_pitch $mesh_width]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset \
  -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset \
  -starts_with POWER
add_pdn_connect -grid core -layers {M7 M8}
# pdngen's default V8 arrays fail the deck's cut spacing, so the cut pitch is given.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRID
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells dbc_part -orient {R0 MX} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

check_stage floorplan
write_db $build/pdn.odb
