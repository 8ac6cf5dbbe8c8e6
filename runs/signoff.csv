name,figure,value
bsp_lane,bench_lane_samples_per_kcycle,1000
bsp_lane,bench_nlms_cycles,16
bsp_lane,cell_area_um2,4894.77
bsp_lane,core_area_um2,8307.33
bsp_lane,die_area_um2,8729.45
bsp_lane,excepted_endpoints,160
bsp_lane,exceptions,12
bsp_lane,hold_slack_ns,0.01154
bsp_lane,max_delays_ns,0.8333
bsp_lane,period_ns,0.8333
bsp_lane,power_mw,20.269
bsp_lane,setup_slack_ns,0.029382
bsp_lane,synth_cells,28342
bsp_lane,timed_endpoints,31275
bsp_lane,wire_length_um,138233
