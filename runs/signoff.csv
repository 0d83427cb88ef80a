name,figure,value
dtx_lane,bench_dac_samples_per_kcycle,2000
dtx_lane,bench_idle_from_ns,335.3
dtx_lane,bench_idle_to_ns,4408.4
dtx_lane,bench_steady_from_ns,3458.3
dtx_lane,bench_steady_to_ns,7353.7
dtx_lane,cell_area_um2,5133.05
dtx_lane,core_area_um2,7744.58
dtx_lane,die_area_um2,8132.24
dtx_lane,excepted_endpoints,768
dtx_lane,exceptions,17
dtx_lane,hold_slack_ns,0.015106
dtx_lane,max_delays_ns,10.678
dtx_lane,period_ns,0.678168
dtx_lane,power_mw,42.479
dtx_lane,setup_slack_ns,0.024453
dtx_lane,synth_cells,30528
dtx_lane,timed_endpoints,22216
dtx_lane,wire_length_um,121906
dtx_lane_1600,bench_dac_samples_per_kcycle,2000
dtx_lane_1600,bench_idle_from_ns,335.3
dtx_lane_1600,bench_idle_to_ns,4408.4
dtx_lane_1600,bench_steady_from_ns,3439.7
dtx_lane_1600,bench_steady_to_ns,7029.7
dtx_lane_1600,cell_area_um2,5233.39
dtx_lane_1600,core_area_um2,7744.58
dtx_lane_1600,die_area_um2,8132.24
dtx_lane_1600,excepted_endpoints,768
dtx_lane_1600,exceptions,17
dtx_lane_1600,hold_slack_ns,0.015178
dtx_lane_1600,max_delays_ns,10.625
dtx_lane_1600,period_ns,0.625
dtx_lane_1600,power_mw,45.4777
dtx_lane_1600,setup_slack_ns,0.012472
dtx_lane_1600,synth_cells,30528
dtx_lane_1600,timed_endpoints,22216
dtx_lane_1600,wire_length_um,127254
dtx_top,bench_dac_samples_per_kcycle,2000
dtx_top,bench_idle_from_ns,512
dtx_top,bench_idle_to_ns,2052
dtx_top,bench_load_from_ns,631
dtx_top,bench_load_to_ns,5974
dtx_top,cell_area_um2,3356.72
dtx_top,core_area_um2,54687.2
dtx_top,die_area_um2,56901.8
dtx_top,excepted_endpoints,536
dtx_top,exceptions,17
dtx_top,hold_slack_ns,0.009732
dtx_top,max_delays_ns,12.712
dtx_top,period_ns,0.678168
dtx_top,power_mw,192.742
dtx_top,setup_slack_ns,0.023249
dtx_top,synth_cells,18712
dtx_top,timed_endpoints,17214
dtx_top,wire_length_um,300557
dtx_top_1600,bench_dac_samples_per_kcycle,2000
dtx_top_1600,bench_idle_from_ns,552
dtx_top_1600,bench_idle_to_ns,2092
dtx_top_1600,bench_load_from_ns,665
dtx_top_1600,bench_load_to_ns,5589
dtx_top_1600,cell_area_um2,3237.18
dtx_top_1600,core_area_um2,54687.2
dtx_top_1600,die_area_um2,56901.8
dtx_top_1600,excepted_endpoints,536
dtx_top_1600,exceptions,17
dtx_top_1600,hold_slack_ns,0.007229
dtx_top_1600,max_delays_ns,12.659
dtx_top_1600,period_ns,0.625
dtx_top_1600,power_mw,204.868
dtx_top_1600,setup_slack_ns,0.030141
dtx_top_1600,synth_cells,17459
dtx_top_1600,timed_endpoints,16734
dtx_top_1600,wire_length_um,310996
dtx_top_eco1,bench_dac_samples_per_kcycle,2000
dtx_top_eco1,bench_idle_from_ns,532
dtx_top_eco1,bench_idle_to_ns,2072
dtx_top_eco1,bench_load_from_ns,651
dtx_top_eco1,bench_load_to_ns,5983
dtx_top_eco1,cell_area_um2,3219.93
dtx_top_eco1,core_area_um2,54687.2
dtx_top_eco1,die_area_um2,56901.8
dtx_top_eco1,excepted_endpoints,536
dtx_top_eco1,exceptions,17
dtx_top_eco1,hold_slack_ns,0.006895
dtx_top_eco1,max_delays_ns,12.712
dtx_top_eco1,period_ns,0.678168
dtx_top_eco1,power_mw,192.733
dtx_top_eco1,setup_slack_ns,0.023249
dtx_top_eco1,synth_cells,17459
dtx_top_eco1,timed_endpoints,16734
dtx_top_eco1,wire_length_um,310789
