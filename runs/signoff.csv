name,figure,value
dcmp_lane,bench_cycles,5209
dcmp_lane,cell_area_um2,4243.41
dcmp_lane,core_area_um2,9095.65
dcmp_lane,die_area_um2,9945.48
dcmp_lane,excepted_endpoints,0
dcmp_lane,exceptions,1
dcmp_lane,hold_slack_ns,0.009405
dcmp_lane,period_ns,1
dcmp_lane,power_mw,40.8208
dcmp_lane,setup_slack_ns,0.093094
dcmp_lane,synth_cells,18839
dcmp_lane,timed_endpoints,26848
dcmp_lane,wire_length_um,156549
