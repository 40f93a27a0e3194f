name,figure,value
olkhon_pre,bench_lanes,4
olkhon_pre,bench_resolve_cycles,8192
olkhon_pre,bench_update_cycles,40176
olkhon_pre,cell_area_um2,23269.7
olkhon_pre,core_area_um2,63408
olkhon_pre,die_area_um2,65633.3
olkhon_pre,excepted_endpoints,99943
olkhon_pre,exceptions,14
olkhon_pre,hold_slack_ns,0.008075
olkhon_pre,max_delays_ns,11
olkhon_pre,period_ns,1
olkhon_pre,power_mw,119.663
olkhon_pre,resolve_lane_cycles,32768
olkhon_pre,setup_slack_ns,0.009185
olkhon_pre,synth_cells,112347
olkhon_pre,timed_endpoints,167333
olkhon_pre,wire_length_um,850158
olkhon_pre-rail,bench_lanes,4
olkhon_pre-rail,bench_resolve_cycles,8192
olkhon_pre-rail,bench_update_cycles,40176
olkhon_pre-rail,cell_area_um2,23668.4
olkhon_pre-rail,core_area_um2,63408
olkhon_pre-rail,die_area_um2,65633.3
olkhon_pre-rail,excepted_endpoints,101005
olkhon_pre-rail,exceptions,14
olkhon_pre-rail,hold_slack_ns,0.008078
olkhon_pre-rail,max_delays_ns,11
olkhon_pre-rail,period_ns,1
olkhon_pre-rail,power_mw,120.877
olkhon_pre-rail,resolve_lane_cycles,32768
olkhon_pre-rail,setup_slack_ns,0.009172
olkhon_pre-rail,synth_cells,115155
olkhon_pre-rail,timed_endpoints,169095
olkhon_pre-rail,wire_length_um,876250
olkhon_pre_1100mhz,bench_lanes,4
olkhon_pre_1100mhz,bench_resolve_cycles,8192
olkhon_pre_1100mhz,bench_update_cycles,40220
olkhon_pre_1100mhz,cell_area_um2,24017.7
olkhon_pre_1100mhz,core_area_um2,63408
olkhon_pre_1100mhz,die_area_um2,65633.3
olkhon_pre_1100mhz,excepted_endpoints,101008
olkhon_pre_1100mhz,exceptions,14
olkhon_pre_1100mhz,hold_slack_ns,0.007288
olkhon_pre_1100mhz,max_delays_ns,10.909
olkhon_pre_1100mhz,period_ns,0.909
olkhon_pre_1100mhz,power_mw,135.07
olkhon_pre_1100mhz,resolve_lane_cycles,32768
olkhon_pre_1100mhz,setup_slack_ns,0.015216
olkhon_pre_1100mhz,synth_cells,117886
olkhon_pre_1100mhz,timed_endpoints,169100
olkhon_pre_1100mhz,wire_length_um,882592
