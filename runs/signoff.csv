name,figure,value
bsp_lane,bench_lane_samples_per_kcycle,1000
bsp_lane,bench_nlms_cycles,16
bsp_lane,cell_area_um2,4931.34
bsp_lane,core_area_um2,8086.07
bsp_lane,die_area_um2,8397.5
bsp_lane,excepted_endpoints,160
bsp_lane,exceptions,12
bsp_lane,hold_slack_ns,0.010771
bsp_lane,max_delays_ns,0.8333
bsp_lane,period_ns,0.8333
bsp_lane,power_mw,20.0083
bsp_lane,setup_slack_ns,0.020605
bsp_lane,synth_cells,28085
bsp_lane,timed_endpoints,31029
bsp_lane,wire_length_um,139818
bsp_top,bench_lane_samples_per_kcycle,1000
bsp_top,bench_nlms_cycles,16
bsp_top,cell_area_um2,7852.88
bsp_top,core_area_um2,102594
bsp_top,die_area_um2,103987
bsp_top,excepted_endpoints,3188
bsp_top,exceptions,24
bsp_top,hold_slack_ns,0.007366
bsp_top,max_delays_ns,6.1415
bsp_top,period_ns,0.8333
bsp_top,power_mw,270.762
bsp_top,setup_slack_ns,0.012414
bsp_top,synth_cells,40523
bsp_top,timed_endpoints,59020
bsp_top,wire_length_um,433716
