name,figure,value
sqrd_tile,bench_cycles_per_tone,27.62
sqrd_tile,bench_tile_cycles_per_tone,220.93
sqrd_tile,cell_area_um2,10306.4
sqrd_tile,core_area_um2,16070.1
sqrd_tile,die_area_um2,16656.8
sqrd_tile,excepted_endpoints,0
sqrd_tile,exceptions,2
sqrd_tile,hold_slack_ns,0.001757
sqrd_tile,period_ns,0.90422
sqrd_tile,power_mw,21.7657
sqrd_tile,setup_slack_ns,-0.027695
sqrd_tile,synth_cells,57397
sqrd_tile,timed_endpoints,47932
sqrd_tile,wire_length_um,379621
