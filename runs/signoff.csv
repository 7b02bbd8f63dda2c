name,figure,value
tile,bench_cycles,36115
tile,bench_lane_occupancy_permille,997
tile,bench_macs_per_cycle,255
tile,cell_area_um2,5398.43
tile,core_area_um2,16615.4
tile,die_area_um2,17189.8
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.008063
tile,period_ns,0.7407
tile,power_mw,84.78
tile,setup_slack_ns,0.019989
tile,synth_cells,36163
tile,timed_endpoints,21778
tile,wire_length_um,237319
