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
