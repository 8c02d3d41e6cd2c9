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
hawkweed_csu_lean,bench_chirp_cycles,4193
hawkweed_csu_lean,bench_dropped_chirps,0
hawkweed_csu_lean,bench_tracker_cycles,73
hawkweed_csu_lean,cell_area_um2,572992
hawkweed_csu_lean,core_area_um2,4.87548e+06
hawkweed_csu_lean,die_area_um2,5.00408e+06
hawkweed_csu_lean,excepted_endpoints,302
hawkweed_csu_lean,exceptions,11
hawkweed_csu_lean,hold_slack_ns,0.062267
hawkweed_csu_lean,max_delays_ns,10
hawkweed_csu_lean,period_ns,12.5
hawkweed_csu_lean,power_mw,113.233
hawkweed_csu_lean,setup_slack_ns,0.133308
hawkweed_csu_lean,synth_cells,48573
hawkweed_csu_lean,timed_endpoints,21340
hawkweed_csu_lean,wire_length_um,3.72883e+06
hawkweed_csu_mend,bench_chirp_cycles,4193
hawkweed_csu_mend,bench_dropped_chirps,0
hawkweed_csu_mend,bench_tracker_cycles,73
hawkweed_csu_mend,cell_area_um2,589605
hawkweed_csu_mend,core_area_um2,4.87548e+06
hawkweed_csu_mend,die_area_um2,5.00408e+06
hawkweed_csu_mend,excepted_endpoints,276
hawkweed_csu_mend,exceptions,11
hawkweed_csu_mend,hold_slack_ns,0.077762
hawkweed_csu_mend,max_delays_ns,10
hawkweed_csu_mend,period_ns,12.5
hawkweed_csu_mend,power_mw,117.348
hawkweed_csu_mend,setup_slack_ns,0.108765
hawkweed_csu_mend,synth_cells,48573
hawkweed_csu_mend,timed_endpoints,22927
hawkweed_csu_mend,wire_length_um,3.8128e+06
hawkweed_csu_power,bench_chirp_cycles,4193
hawkweed_csu_power,bench_dropped_chirps,0
hawkweed_csu_power,bench_tracker_cycles,73
hawkweed_csu_power,cell_area_um2,574303
hawkweed_csu_power,core_area_um2,4.87548e+06
hawkweed_csu_power,die_area_um2,5.00408e+06
hawkweed_csu_power,excepted_endpoints,370
hawkweed_csu_power,exceptions,11
hawkweed_csu_power,hold_slack_ns,0.052109
hawkweed_csu_power,max_delays_ns,10
hawkweed_csu_power,period_ns,12.5
hawkweed_csu_power,power_mw,123.946
hawkweed_csu_power,setup_slack_ns,0.125016
hawkweed_csu_power,standard_cell_power_mw,42.6102
hawkweed_csu_power,synth_cells,48285
hawkweed_csu_power,timed_endpoints,22583
hawkweed_csu_power,wire_length_um,3.74352e+06
hawkweed_csu_qualify,bench_chirp_cycles,4193
hawkweed_csu_qualify,bench_dropped_chirps,0
hawkweed_csu_qualify,bench_tracker_cycles,73
hawkweed_csu_qualify,cell_area_um2,581562
hawkweed_csu_qualify,core_area_um2,4.87548e+06
hawkweed_csu_qualify,die_area_um2,5.00408e+06
hawkweed_csu_qualify,excepted_endpoints,370
hawkweed_csu_qualify,exceptions,11
hawkweed_csu_qualify,hold_slack_ns,0.052377
hawkweed_csu_qualify,max_delays_ns,10
hawkweed_csu_qualify,period_ns,12.5
hawkweed_csu_qualify,power_mw,124.518
hawkweed_csu_qualify,setup_slack_ns,0.03073
hawkweed_csu_qualify,synth_cells,48285
hawkweed_csu_qualify,timed_endpoints,22583
hawkweed_csu_qualify,wire_length_um,3.74597e+06
