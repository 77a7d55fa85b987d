name,figure,value
mtu_slice,bench_classified_lanes_per_cycle,16
mtu_slice,cell_area_um2,13209.9
mtu_slice,core_area_um2,22944.6
mtu_slice,die_area_um2,23643.7
mtu_slice,excepted_endpoints,348
mtu_slice,exceptions,7
mtu_slice,hold_slack_ns,0.004835
mtu_slice,max_delays_ns,0.74
mtu_slice,period_ns,0.7407
mtu_slice,power_mw,149.159
mtu_slice,setup_slack_ns,0.010319
mtu_slice,synth_cells,62375
mtu_slice,timed_endpoints,75262
mtu_slice,wire_length_um,632737
mtu_top,bench_classified_lanes_per_cycle,16
mtu_top,cell_area_um2,5523.24
mtu_top,core_area_um2,141894
mtu_top,die_area_um2,143604
mtu_top,excepted_endpoints,860
mtu_top,exceptions,8
mtu_top,hold_slack_ns,0.010136
mtu_top,max_delays_ns,1.72
mtu_top,period_ns,0.7407
mtu_top,power_mw,696.677
mtu_top,setup_slack_ns,0.019367
mtu_top,synth_cells,18793
mtu_top,timed_endpoints,37205
mtu_top,wire_length_um,614290
