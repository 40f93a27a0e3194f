name,figure,value
olkhon_pre,bench_lanes,4
olkhon_pre,bench_resolve_cycles,8192
olkhon_pre,bench_update_cycles,40176
olkhon_pre,cell_area_um2,22538.7
olkhon_pre,core_area_um2,63408
olkhon_pre,die_area_um2,65633.3
olkhon_pre,excepted_endpoints,370
olkhon_pre,exceptions,13
olkhon_pre,hold_slack_ns,0.008541
olkhon_pre,max_delays_ns,1
olkhon_pre,period_ns,1
olkhon_pre,power_mw,118.94
olkhon_pre,resolve_lane_cycles,32768
olkhon_pre,setup_slack_ns,0.011699
olkhon_pre,synth_cells,107426
olkhon_pre,timed_endpoints,133182
olkhon_pre,wire_length_um,816858
