name,figure,value
dcmp_lane,bench_cycles,5209
dcmp_lane,cell_area_um2,4075.81
dcmp_lane,core_area_um2,9095.65
dcmp_lane,die_area_um2,9945.48
dcmp_lane,excepted_endpoints,0
dcmp_lane,exceptions,1
dcmp_lane,hold_slack_ns,0.012672
dcmp_lane,period_ns,1
dcmp_lane,power_mw,40.889
dcmp_lane,setup_slack_ns,0.022689
dcmp_lane,synth_cells,18839
dcmp_lane,timed_endpoints,26848
dcmp_lane,wire_length_um,159579
dcmp_top,bench_cycles,18241
dcmp_top,bench_egress_bytes_per_cycle,28.79
dcmp_top,bench_format_bound_bytes_per_cycle,28.83
dcmp_top,bench_single_lane_bytes_per_cycle,8
dcmp_top,cell_area_um2,6605.56
dcmp_top,core_area_um2,100999
dcmp_top,die_area_um2,103854
dcmp_top,excepted_endpoints,1568
dcmp_top,exceptions,9
dcmp_top,hold_slack_ns,0.006126
dcmp_top,max_delays_ns,11
dcmp_top,period_ns,1
dcmp_top,power_mw,269.452
dcmp_top,setup_slack_ns,0.048336
dcmp_top,synth_cells,24538
dcmp_top,timed_endpoints,49020
dcmp_top,wire_length_um,904275
