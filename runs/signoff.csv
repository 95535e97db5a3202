name,figure,value
sqrd_tile,bench_cycles_per_tone,27.62
sqrd_tile,bench_tile_cycles_per_tone,220.93
sqrd_tile,cell_area_um2,9593.14
sqrd_tile,core_area_um2,14743.3
sqrd_tile,die_area_um2,15305.5
sqrd_tile,excepted_endpoints,0
sqrd_tile,exceptions,2
sqrd_tile,hold_slack_ns,0.003032
sqrd_tile,period_ns,0.90422
sqrd_tile,power_mw,19.8858
sqrd_tile,setup_slack_ns,0.003739
sqrd_tile,synth_cells,51387
sqrd_tile,timed_endpoints,44304
sqrd_tile,wire_length_um,369549
sqrd_top,bench_cycles_per_tone,27.62
sqrd_top,bench_tile_cycles_per_tone,220.93
sqrd_top,cell_area_um2,2024.52
sqrd_top,core_area_um2,179508
sqrd_top,die_area_um2,184105
sqrd_top,excepted_endpoints,460
sqrd_top,exceptions,14
sqrd_top,hold_slack_ns,0.002651
sqrd_top,max_delays_ns,10.9042
sqrd_top,period_ns,0.90422
sqrd_top,power_mw,215.549
sqrd_top,setup_slack_ns,0.017302
sqrd_top,synth_cells,7915
sqrd_top,timed_endpoints,13937
sqrd_top,wire_length_um,497624
