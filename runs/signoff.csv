name,figure,value
engine,bench_cycles,36115
engine,bench_lane_occupancy_permille,997
engine,bench_macs_per_cycle,255
engine,cell_area_um2,7825.06
engine,core_area_um2,130976
engine,die_area_um2,278611
engine,excepted_endpoints,214
engine,exceptions,16
engine,hold_slack_ns,0.009541
engine,max_delays_ns,5.7407
engine,period_ns,0.7407
engine,power_mw,848.618
engine,setup_slack_ns,0.007417
engine,synth_cells,26484
engine,timed_endpoints,47782
engine,wire_length_um,1.31126e+06
tile,bench_cycles,36115
tile,bench_lane_occupancy_permille,997
tile,bench_macs_per_cycle,255
tile,cell_area_um2,5392.11
tile,core_area_um2,16615.4
tile,die_area_um2,17189.8
tile,excepted_endpoints,8
tile,exceptions,4
tile,hold_slack_ns,0.00916
tile,period_ns,0.7407
tile,power_mw,84.6924
tile,setup_slack_ns,0.024905
tile,synth_cells,36163
tile,timed_endpoints,21770
tile,wire_length_um,237777
