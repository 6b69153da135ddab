source flow/corners.tcl
source flow/checks.tcl
set build $::env(LEVEL_DIR)
read_db $build/cts.odb
file mkdir $build/reports
set ::clock_tree_built 0
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
pin_access
global_route -congestion_report_file $build/reports/congestion.rpt -allow_congestion -verbose

# REPAIR ON ROUTED PARASITICS
# Slews after detailed routing came out up to 5% over those of the global routes: on the partition with the macro
# grid, 24 scan-enable pins in the record FIFO reached 335 ps against 320 ps. Repair keeps a 10% margin. The top
# keeps 20% (SLEW_MARGIN): its longer nets came out up to 8% over after detailed routing with 10% on top route 3.
estimate_parasitics -global_routing
read_port_budgets $::env(SDC)
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 10}]
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30

# SLEW AFTER TIMING REPAIR
# Setup repair removes buffers with no slew check. In the first release run of 1.1 it merged a branch of the
# scan-enable tree into place4432, which went from 51 to 83 loads and 339 ps on the global routes (359.6 ps routed,
# against 320), and the partition ECO then had to rebuild the net. Slews are repaired once more here, on the
# parasitics that timing repair left: a new estimate after the delay cells below stops with EST-0104.
repair_design -slew_margin $slew_margin

# HOLD ENDPOINTS LEFT BY REPAIR
# Hold repair leaves a few endpoints in every round (RSZ-0064): on partition route 2, scan_in[1] to
# u_read_delay/g_slot[41].payload_reg[18]/SI stayed at -9.5 ps here and missed by 11.7 ps at sign-off. Each cell
# input that repair left under its 10 ps margin at FF gets delay cells in front of it, placed beside its cell, until
# it has 15 ps, as long as setup at SS keeps room for the cell (45 ps, the flow's constraints being the stricter on
# the scan inputs); up to three rounds. Filled to 5 ps only, scan_in[2] to a chain head
# still missed by 5.3 ps at sign-off (partition route 3), and flat timing reads hold inside a block a few ps worse
# than the block alone.
# The top leaves this out (HOLD_DELAY_CELLS=0): there the rule took 1,065 endpoints in its first round, nearly all
# front-end pins of the partitions, insert_buffer rerouted the dirty nets after every cell for over 30 minutes, and
# with the insertions timed on placement parasitics the detailed placement after them crashed in the global router's
# net update. The top's hold margin comes from its flow constraints instead.
if {![info exists ::env(HOLD_DELAY_CELLS)] || $::env(HOLD_DELAY_CELLS)} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set hold_cells 0
  # Paths from an input port count from the clock's absolute latency, which grew after routing, so they are filled to
  # 25 ps: scan_in[2] to u_burst_track/u_record/restart_cycle_reg[5]/SI lost over 10 ps between here and sign-off.
  set watched {}
  foreach {from limit wanted} [list [all_inputs] 25.0 25.0 "" 10.0 15.0] {
    set options [expr {$from eq "" ? {} : [list -from $from]}]
    foreach path [find_timing_paths -path_delay min -corner FF -slack_max $limit -group_path_count 1000 \
        -endpoint_path_count 1 {*}$options] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
        puts [format "hold endpoint %s left alone (%.1f ps): not a cell input" $name [get_property $path slack]]
        continue
      }
      if {![dict exists $watched $name]} {
        dict set watched $name $wanted
      }
    }
  }
  for {set round 1} {$round <= 3 && [llength $watched]} {incr round} {
    set endpoints {}
    dict for {name wanted} $watched {
      set pin [get_pins $name]
      set hold_paths [find_timing_paths -path_delay min -corner FF -to $pin]
      set slack [expr {[llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : 1e9}]
      if {$slack >= $wanted} {
        continue
      }
      set setup_paths [find_timing_paths -path_delay max -corner SS -to $pin]
      set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e9}]
      if {$setup < 45.0} {
        puts [format "hold endpoint %s left alone (%.1f ps): setup %.1f ps leaves no room" $name $slack $setup]
        continue
      }
      puts [format "hold endpoint %s at %.1f ps, setup %.1f ps: delay cell" $name $slack $setup]
      lappend endpoints $pin
    }
    if {![llength $endpoints]} {
      break
    }
    # insert_buffer appends a number to the names given. A delay cell costs setup at SS too: HB2 took 65 ps from
    # scan_in[2] to u_burst_track/u_record/restart_cycle_reg[5]/SI, which had 50 ps. Each new cell is swapped for a
    # faster one while setup at SS is left under 10 ps.
    # Each round's cells are legalized and routed before they are timed: timed on unrouted nets in a second round, the
    # estimate stopped with EST-0104 (partition route 5).
    set inserted {}
    global_route -start_incremental
    foreach pin $endpoints {
      set db_pin [sta::sta_to_db_pin $pin]
      lassign [[$db_pin getInst] getLocation] x y
      incr hold_cells
      insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins $pin \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name hold_delay_$hold_cells -net_name hold_delay_net_$hold_cells
      # The new cell drives the pin's net now.
      lappend inserted $pin [[[$db_pin getNet] getFirstOutput] getInst]
    }
    detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
    global_route -end_incremental
    estimate_parasitics -global_routing
    foreach {pin inst} $inserted {
      foreach faster {HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
        set setup_paths [find_timing_paths -path_delay max -corner SS -to $pin]
        set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e9}]
        if {$setup >= 10.0} {
          break
        }
        puts [format "hold endpoint %s: setup %.1f ps with %s, swapped for %s" [get_full_name $pin] $setup \
          [[$inst getMaster] getName] $faster]
        replace_cell [get_cells [$inst getName]] $faster
        estimate_parasitics -global_routing
      }
    }
  }
  puts "hold endpoints: [dict size $watched] under their margin, $hold_cells delay cells"
}

global_route -start_incremental
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
global_route -end_incremental -congestion_report_file $build/reports/congestion_final.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect
check_stage cells
write_db $build/grt.odb
