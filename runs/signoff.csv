name,figure,value
sqrd_tile,bench_cycles_per_tone,27.62
sqrd_tile,bench_tile_cycles_per_tone,220.93
sqrd_tile,cell_area_um2,10249.7
sqrd_tile,core_area_um2,16070.1
sqrd_tile,die_area_um2,16656.8
sqrd_tile,excepted_endpoints,0
sqrd_tile,exceptions,2
sqrd_tile,hold_slack_ns,0.002608
sqrd_tile,period_ns,0.90422
sqrd_tile,power_mw,21.7557
sqrd_tile,setup_slack_ns,0.0044
sqrd_tile,synth_cells,57312
sqrd_tile,timed_endpoints,47964
sqrd_tile,wire_length_um,390736
sqrd_top,bench_cycles_per_tone,27.62
sqrd_top,bench_tile_cycles_per_tone,220.93
sqrd_top,cell_area_um2,2025.12
sqrd_top,core_area_um2,191129
sqrd_top,die_area_um2,195875
sqrd_top,excepted_endpoints,460
sqrd_top,exceptions,14
sqrd_top,hold_slack_ns,0.000632
sqrd_top,max_delays_ns,10.9042
sqrd_top,period_ns,0.90422
sqrd_top,power_mw,230.076
sqrd_top,setup_slack_ns,0.013532
sqrd_top,synth_cells,7898
sqrd_top,timed_endpoints,13781
sqrd_top,wire_length_um,527298
