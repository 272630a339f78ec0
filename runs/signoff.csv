name,figure,value
fex_stripe,bench_bank_read_latency_cycles,6
fex_stripe,bench_keypoint_cycles,80
fex_stripe,bench_keypoints_per_kpixel,7.042
fex_stripe,bench_lanes,5
fex_stripe,bench_pixels_per_cycle,4.0005
fex_stripe,cell_area_um2,13265.7
fex_stripe,core_area_um2,50419.3
fex_stripe,die_area_um2,51400
fex_stripe,excepted_endpoints,284
fex_stripe,exceptions,7
fex_stripe,hold_slack_ns,0.004887
fex_stripe,keypoint_cycles_times_lanes,400
fex_stripe,max_delays_ns,1
fex_stripe,period_ns,1
fex_stripe,power_mw,133.585
fex_stripe,setup_slack_ns,0.003536
fex_stripe,synth_cells,77698
fex_stripe,timed_endpoints,67246
fex_stripe,wire_length_um,790442
fex_top,bench_bank_read_latency_cycles,6
fex_top,bench_keypoint_cycles,80
fex_top,bench_keypoints_per_kpixel,7.042
fex_top,bench_lanes,5
fex_top,bench_pixels_per_cycle,4.0005
fex_top,cell_area_um2,5934.72
fex_top,core_area_um2,100612
fex_top,die_area_um2,317186
fex_top,excepted_endpoints,218
fex_top,exceptions,14
fex_top,hold_slack_ns,0.006029
fex_top,max_delays_ns,1
fex_top,period_ns,1
fex_top,power_mw,572.075
fex_top,setup_slack_ns,0.003928
fex_top,synth_cells,29054
fex_top,timed_endpoints,31602
fex_top,wire_length_um,552123
