name,figure,value
mtu_slice,bench_classified_lanes_per_cycle,16
mtu_slice,cell_area_um2,13202.3
mtu_slice,core_area_um2,22967.7
mtu_slice,die_area_um2,23667.3
mtu_slice,excepted_endpoints,348
mtu_slice,exceptions,7
mtu_slice,hold_slack_ns,0.004912
mtu_slice,max_delays_ns,0.74
mtu_slice,period_ns,0.7407
mtu_slice,power_mw,149.465
mtu_slice,setup_slack_ns,0.001774
mtu_slice,synth_cells,63077
mtu_slice,timed_endpoints,75206
mtu_slice,wire_length_um,651946
mtu_top,bench_classified_lanes_per_cycle,16
mtu_top,cell_area_um2,5525.63
mtu_top,core_area_um2,141894
mtu_top,die_area_um2,143604
mtu_top,excepted_endpoints,860
mtu_top,exceptions,8
mtu_top,hold_slack_ns,0.009968
mtu_top,max_delays_ns,1.72
mtu_top,period_ns,0.7407
mtu_top,power_mw,698.45
mtu_top,setup_slack_ns,0.020947
mtu_top,synth_cells,18704
mtu_top,timed_endpoints,37251
mtu_top,wire_length_um,606698
