name,figure,value
trk,bench_snapshot_cycles,25165
trk,cell_area_um2,693072
trk,core_area_um2,1.73835e+06
trk,die_area_um2,1.79621e+06
trk,excepted_endpoints,246
trk,exceptions,16
trk,hold_slack_ns,-2.12879
trk,max_delays_ns,28.503
trk,multicycles,3
trk,period_ns,8.503
trk,setup_slack_ns,-0.33239
trk,synth_cells,37208
trk,timed_endpoints,28946
trk,wire_length_um,1.92095e+06
