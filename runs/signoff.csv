name,figure,value
trk,bench_snapshot_cycles,25165
trk,cell_area_um2,688296
trk,core_area_um2,1.73835e+06
trk,die_area_um2,1.79621e+06
trk,excepted_endpoints,247
trk,exceptions,16
trk,hold_slack_ns,0.025018
trk,max_delays_ns,28.503
trk,multicycles,3
trk,period_ns,8.503
trk,power_mw,34.1709
trk,setup_slack_ns,0.139007
trk,synth_cells,37653
trk,timed_endpoints,28503
trk,wire_length_um,1.92866e+06
