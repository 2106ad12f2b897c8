name,figure,value
ilu_dispatch,bench_cycles,23223
ilu_dispatch,bench_fetch_latency_cycles,8
ilu_dispatch,bench_updates_per_cycle,1.622
ilu_dispatch,cell_area_um2,3270.43
ilu_dispatch,core_area_um2,8408.58
ilu_dispatch,die_area_um2,8629.49
ilu_dispatch,excepted_endpoints,4866
ilu_dispatch,exceptions,12
ilu_dispatch,hold_slack_ns,0.010161
ilu_dispatch,max_delays_ns,11.25
ilu_dispatch,period_ns,1.25
ilu_dispatch,power_mw,13.7148
ilu_dispatch,setup_slack_ns,0.060106
ilu_dispatch,synth_cells,17678
ilu_dispatch,timed_endpoints,26821
ilu_dispatch,wire_length_um,131020
ilu_lane,bench_cycles,23223
ilu_lane,bench_fetch_latency_cycles,8
ilu_lane,bench_updates_per_cycle,1.622
ilu_lane,cell_area_um2,5463.08
ilu_lane,core_area_um2,17352.5
ilu_lane,die_area_um2,17639.7
ilu_lane,excepted_endpoints,610
ilu_lane,exceptions,12
ilu_lane,hold_slack_ns,0.01615
ilu_lane,max_delays_ns,11.25
ilu_lane,period_ns,1.25
ilu_lane,power_mw,35.3076
ilu_lane,setup_slack_ns,0.053564
ilu_lane,synth_cells,31126
ilu_lane,timed_endpoints,44176
ilu_lane,wire_length_um,297419
ilu_top,bench_cycles,23223
ilu_top,bench_fetch_latency_cycles,8
ilu_top,bench_updates_per_cycle,1.622
ilu_top,cell_area_um2,2773.39
ilu_top,core_area_um2,100062
ilu_top,die_area_um2,101781
ilu_top,excepted_endpoints,2480
ilu_top,exceptions,28
ilu_top,hold_slack_ns,0.010702
ilu_top,max_delays_ns,13.75
ilu_top,period_ns,10
ilu_top,power_mw,161.991
ilu_top,setup_slack_ns,0.170984
ilu_top,synth_cells,9103
ilu_top,timed_endpoints,18869
ilu_top,wire_length_um,489315
