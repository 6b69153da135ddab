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

# CORE GRID
# Rails on M1 and M2 under every row, M5 straps at 2.7 um and M6 straps at 5.4 um, and the block's supply pins on M6.
# At 5.4 um on M5 the routed partition dropped 1.14% against its 0.5% share (run record on the first routed
# partition); halving the M5 pitch quarters the drop along the M1 and M2 rails between straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The register files have their supply on M4 stripes across the macro. Each draws about 11 mA (sign-off's power
# figures), which the core grid took through three M5 straps a macro and few M5 to M6 vias: the violation-log
# register file dropped 0.742% against the 0.5% share (partition route 2). Over each macro the grid puts its own
# M5 straps at half the core's pitch, joined to the macro's M4 stripes and to the core's M6 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 0.9 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_stage floorplan
write_db $build/pdn.odb
