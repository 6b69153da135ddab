name,figure,value
dbc_part,bench_bursts_per_kcycle,500
dbc_part,cell_area_um2,6915.44
dbc_part,core_area_um2,12783.7
dbc_part,die_area_um2,13029.4
dbc_part,excepted_endpoints,0
dbc_part,exceptions,9
dbc_part,hold_slack_ns,0.00433
dbc_part,period_ns,1
dbc_part,power_mw,42.3457
dbc_part,setup_slack_ns,0.001622
dbc_part,synth_cells,35423
dbc_part,timed_endpoints,71663
dbc_part,wire_length_um,238499
