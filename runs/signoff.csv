name,figure,value
hawkweed_csu,bench_chirp_cycles,4193
hawkweed_csu,bench_dropped_chirps,0
hawkweed_csu,bench_tracker_cycles,73
hawkweed_csu,cell_area_um2,577578
hawkweed_csu,core_area_um2,4.87548e+06
hawkweed_csu,die_area_um2,5.00408e+06
hawkweed_csu,excepted_endpoints,370
hawkweed_csu,exceptions,11
hawkweed_csu,hold_slack_ns,0.052944
hawkweed_csu,max_delays_ns,10
hawkweed_csu,period_ns,12.5
hawkweed_csu,power_mw,124.394
hawkweed_csu,setup_slack_ns,0.114596
hawkweed_csu,synth_cells,48136
hawkweed_csu,timed_endpoints,22484
hawkweed_csu,wire_length_um,3.65739e+06
