name,figure,value
ilu_dispatch,bench_cycles,23763
ilu_dispatch,bench_fetch_latency_cycles,8
ilu_dispatch,bench_updates_per_cycle,1.585
ilu_dispatch,cell_area_um2,3370.14
ilu_dispatch,core_area_um2,8502.82
ilu_dispatch,die_area_um2,8599.63
ilu_dispatch,excepted_endpoints,4862
ilu_dispatch,exceptions,12
ilu_dispatch,hold_slack_ns,0.010415
ilu_dispatch,max_delays_ns,11.25
ilu_dispatch,period_ns,1.25
ilu_dispatch,power_mw,13.745
ilu_dispatch,setup_slack_ns,0.063011
ilu_dispatch,synth_cells,17732
ilu_dispatch,timed_endpoints,26827
ilu_dispatch,wire_length_um,135167
ilu_lane,bench_cycles,23763
ilu_lane,bench_fetch_latency_cycles,8
ilu_lane,bench_updates_per_cycle,1.585
ilu_lane,cell_area_um2,3750.21
ilu_lane,core_area_um2,13894.9
ilu_lane,die_area_um2,14153.6
ilu_lane,excepted_endpoints,676
ilu_lane,exceptions,12
ilu_lane,hold_slack_ns,0.003982
ilu_lane,max_delays_ns,11.25
ilu_lane,period_ns,1.25
ilu_lane,power_mw,32.3742
ilu_lane,setup_slack_ns,0.088537
ilu_lane,synth_cells,18277
ilu_lane,timed_endpoints,29819
ilu_lane,wire_length_um,194586
ilu_top,bench_cycles,23763
ilu_top,bench_fetch_latency_cycles,8
ilu_top,bench_updates_per_cycle,1.585
ilu_top,cell_area_um2,3401.97
ilu_top,core_area_um2,84808.9
ilu_top,die_area_um2,86368
ilu_top,excepted_endpoints,2569
ilu_top,exceptions,28
ilu_top,hold_slack_ns,0.013623
ilu_top,max_delays_ns,13.75
ilu_top,period_ns,10
ilu_top,power_mw,150.53
ilu_top,setup_slack_ns,0.149253
ilu_top,synth_cells,9032
ilu_top,timed_endpoints,18934
ilu_top,wire_length_um,523161
