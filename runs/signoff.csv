name,figure,value
ilu_dispatch,bench_cycles,23223
ilu_dispatch,bench_fetch_latency_cycles,8
ilu_dispatch,bench_updates_per_cycle,1.622
ilu_dispatch,cell_area_um2,3301.61
ilu_dispatch,core_area_um2,8441.59
ilu_dispatch,die_area_um2,8645.82
ilu_dispatch,excepted_endpoints,2436
ilu_dispatch,exceptions,8
ilu_dispatch,hold_slack_ns,0.012083
ilu_dispatch,max_delays_ns,1.25
ilu_dispatch,period_ns,1.25
ilu_dispatch,power_mw,13.7037
ilu_dispatch,setup_slack_ns,0.045906
ilu_dispatch,synth_cells,17678
ilu_dispatch,timed_endpoints,17881
ilu_dispatch,wire_length_um,130569
ilu_lane,bench_cycles,23223
ilu_lane,bench_fetch_latency_cycles,8
ilu_lane,bench_updates_per_cycle,1.622
ilu_lane,cell_area_um2,5409.49
ilu_lane,core_area_um2,17350.8
ilu_lane,die_area_um2,17639.5
ilu_lane,excepted_endpoints,308
ilu_lane,exceptions,8
ilu_lane,hold_slack_ns,0.005631
ilu_lane,max_delays_ns,1.25
ilu_lane,period_ns,1.25
ilu_lane,power_mw,35.4212
ilu_lane,setup_slack_ns,0.07891
ilu_lane,synth_cells,31126
ilu_lane,timed_endpoints,29451
ilu_lane,wire_length_um,321800
ilu_top,bench_cycles,23223
ilu_top,bench_fetch_latency_cycles,8
ilu_top,bench_updates_per_cycle,1.622
ilu_top,cell_area_um2,3245.41
ilu_top,core_area_um2,100016
ilu_top,die_area_um2,102015
ilu_top,excepted_endpoints,1379
ilu_top,exceptions,22
ilu_top,hold_slack_ns,0.009644
ilu_top,max_delays_ns,13.75
ilu_top,period_ns,10
ilu_top,power_mw,165.977
ilu_top,setup_slack_ns,0.113338
ilu_top,synth_cells,9212
ilu_top,timed_endpoints,12583
ilu_top,wire_length_um,568518
