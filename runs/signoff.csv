name,figure,value
trk,bench_snapshot_cycles,25165
trk,cell_area_um2,604453
trk,core_area_um2,1.73876e+06
trk,die_area_um2,1.79666e+06
trk,excepted_endpoints,250
trk,exceptions,16
trk,hold_slack_ns,0.030031
trk,max_delays_ns,28.5
trk,multicycles,3
trk,period_ns,8.5
trk,power_mw,19.0131
trk,setup_slack_ns,0.127779
trk,synth_cells,37653
trk,timed_endpoints,23928
trk,wire_length_um,1.94142e+06
trk_eco,bench_snapshot_cycles,25165
trk_eco,cell_area_um2,602473
trk_eco,core_area_um2,1.73876e+06
trk_eco,die_area_um2,1.79666e+06
trk_eco,excepted_endpoints,246
trk_eco,exceptions,16
trk_eco,hold_slack_ns,0.028517
trk_eco,max_delays_ns,28.503
trk_eco,multicycles,3
trk_eco,period_ns,8.503
trk_eco,power_mw,18.1112
trk_eco,setup_slack_ns,0.038779
trk_eco,synth_cells,37718
trk_eco,timed_endpoints,24026
trk_eco,wire_length_um,1.92774e+06
