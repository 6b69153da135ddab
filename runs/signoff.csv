name,figure,value
dbc_part,bench_bursts_per_kcycle,500
dbc_part,cell_area_um2,7943.01
dbc_part,core_area_um2,14795.8
dbc_part,die_area_um2,15060
dbc_part,excepted_endpoints,0
dbc_part,exceptions,9
dbc_part,hold_slack_ns,0.005483
dbc_part,period_ns,1
dbc_part,power_mw,43.7602
dbc_part,setup_slack_ns,0.020118
dbc_part,synth_cells,42389
dbc_part,timed_endpoints,80675
dbc_part,wire_length_um,302183
dbc_top,bench_record_latency_cycles,10
dbc_top,bench_records_per_kcycle,4000
dbc_top,cell_area_um2,4978.66
dbc_top,core_area_um2,167301
dbc_top,die_area_um2,168239
dbc_top,excepted_endpoints,876
dbc_top,exceptions,22
dbc_top,hold_slack_ns,0.007109
dbc_top,max_delays_ns,1
dbc_top,multicycles,3
dbc_top,period_ns,1
dbc_top,power_mw,362.191
dbc_top,setup_slack_ns,0.005791
dbc_top,synth_cells,19852
dbc_top,timed_endpoints,64863
dbc_top,wire_length_um,414374
dbc_top-eco1,bench_record_latency_cycles,10
dbc_top-eco1,bench_records_per_kcycle,4000
dbc_top-eco1,cell_area_um2,4866.8
dbc_top-eco1,core_area_um2,147144
dbc_top-eco1,die_area_um2,148025
dbc_top-eco1,excepted_endpoints,874
dbc_top-eco1,exceptions,22
dbc_top-eco1,hold_slack_ns,0.005376
dbc_top-eco1,max_delays_ns,1
dbc_top-eco1,multicycles,3
dbc_top-eco1,period_ns,1
dbc_top-eco1,power_mw,349.53
dbc_top-eco1,setup_slack_ns,0.023669
dbc_top-eco1,synth_cells,19786
dbc_top-eco1,timed_endpoints,64726
dbc_top-eco1,wire_length_um,417766
