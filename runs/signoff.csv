name,figure,value
trk,bench_snapshot_cycles,25165
trk,cell_area_um2,693607
trk,core_area_um2,1.73876e+06
trk,die_area_um2,1.79666e+06
trk,excepted_endpoints,250
trk,exceptions,16
trk,hold_slack_ns,0.013301
trk,max_delays_ns,28.503
trk,multicycles,3
trk,period_ns,8.503
trk,power_mw,34.8688
trk,setup_slack_ns,0.12202
trk,synth_cells,37653
trk,timed_endpoints,28625
trk,wire_length_um,1.98519e+06
