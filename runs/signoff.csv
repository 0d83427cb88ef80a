name,figure,value
dtx_lane,bench_dac_samples_per_kcycle,2000
dtx_lane,bench_idle_from_ns,335.3
dtx_lane,bench_idle_to_ns,4407.3
dtx_lane,bench_steady_from_ns,3460.2
dtx_lane,bench_steady_to_ns,7354.6
dtx_lane,cell_area_um2,5141.21
dtx_lane,core_area_um2,7744.58
dtx_lane,die_area_um2,8132.24
dtx_lane,excepted_endpoints,768
dtx_lane,exceptions,16
dtx_lane,hold_slack_ns,0.014752
dtx_lane,max_delays_ns,10.678
dtx_lane,period_ns,0.678168
dtx_lane,power_mw,42.0444
dtx_lane,setup_slack_ns,0.027591
dtx_lane,synth_cells,30668
dtx_lane,timed_endpoints,22216
dtx_lane,wire_length_um,124779
dtx_lane_1600,bench_dac_samples_per_kcycle,2000
dtx_lane_1600,bench_idle_from_ns,335.3
dtx_lane_1600,bench_idle_to_ns,4408.4
dtx_lane_1600,bench_steady_from_ns,3439.7
dtx_lane_1600,bench_steady_to_ns,7029.7
dtx_lane_1600,cell_area_um2,5217.69
dtx_lane_1600,core_area_um2,7744.58
dtx_lane_1600,die_area_um2,8132.24
dtx_lane_1600,excepted_endpoints,768
dtx_lane_1600,exceptions,16
dtx_lane_1600,hold_slack_ns,0.011221
dtx_lane_1600,max_delays_ns,10.625
dtx_lane_1600,period_ns,0.625
dtx_lane_1600,power_mw,44.947
dtx_lane_1600,setup_slack_ns,0.012004
dtx_lane_1600,synth_cells,30668
dtx_lane_1600,timed_endpoints,22216
dtx_lane_1600,wire_length_um,128774
dtx_top,bench_dac_samples_per_kcycle,2000
dtx_top,bench_idle_from_ns,452
dtx_top,bench_idle_to_ns,1992
dtx_top,bench_load_from_ns,452
dtx_top,bench_load_to_ns,5793
dtx_top,cell_area_um2,3191.91
dtx_top,core_area_um2,54687.2
dtx_top,die_area_um2,56901.8
dtx_top,excepted_endpoints,488
dtx_top,exceptions,16
dtx_top,hold_slack_ns,0.011295
dtx_top,max_delays_ns,12.712
dtx_top,period_ns,0.678168
dtx_top,power_mw,191.001
dtx_top,setup_slack_ns,0.030155
dtx_top,synth_cells,17899
dtx_top,timed_endpoints,17070
dtx_top,wire_length_um,299497
dtx_top_1600,bench_dac_samples_per_kcycle,2000
dtx_top_1600,bench_idle_from_ns,452
dtx_top_1600,bench_idle_to_ns,1992
dtx_top_1600,bench_load_from_ns,448
dtx_top_1600,bench_load_to_ns,5369
dtx_top_1600,cell_area_um2,3212.76
dtx_top_1600,core_area_um2,54687.2
dtx_top_1600,die_area_um2,56901.8
dtx_top_1600,excepted_endpoints,488
dtx_top_1600,exceptions,16
dtx_top_1600,hold_slack_ns,0.010296
dtx_top_1600,max_delays_ns,12.659
dtx_top_1600,period_ns,0.625
dtx_top_1600,power_mw,202.762
dtx_top_1600,setup_slack_ns,0.021822
dtx_top_1600,synth_cells,17362
dtx_top_1600,timed_endpoints,16590
dtx_top_1600,wire_length_um,315056
dtx_top_eco1,bench_dac_samples_per_kcycle,2000
dtx_top_eco1,bench_idle_from_ns,452
dtx_top_eco1,bench_idle_to_ns,1992
dtx_top_eco1,bench_load_from_ns,452
dtx_top_eco1,bench_load_to_ns,5793
dtx_top_eco1,cell_area_um2,3190.16
dtx_top_eco1,core_area_um2,54687.2
dtx_top_eco1,die_area_um2,56901.8
dtx_top_eco1,excepted_endpoints,488
dtx_top_eco1,exceptions,16
dtx_top_eco1,hold_slack_ns,0.009183
dtx_top_eco1,max_delays_ns,12.712
dtx_top_eco1,period_ns,0.678168
dtx_top_eco1,power_mw,190.991
dtx_top_eco1,setup_slack_ns,0.03021
dtx_top_eco1,synth_cells,17362
dtx_top_eco1,timed_endpoints,16590
dtx_top_eco1,wire_length_um,314706
