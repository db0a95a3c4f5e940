name,figure,value
hcmp,bench_events_per_pixel_cycle,0.999
hcmp,cell_area_um2,3431.55
hcmp,core_area_um2,103763
hcmp,die_area_um2,104523
hcmp,excepted_endpoints,1080
hcmp,exceptions,25
hcmp,hold_slack_ns,0.006581
hcmp,max_delays_ns,1
hcmp,period_ns,1
hcmp,power_mw,549.669
hcmp,setup_slack_ns,0.029899
hcmp,synth_cells,17072
hcmp,timed_endpoints,29966
hcmp,wire_length_um,273337
hcmp_lane,bench_events_per_pixel_cycle,0.999
hcmp_lane,cell_area_um2,3834.82
hcmp_lane,core_area_um2,11572.6
hcmp_lane,die_area_um2,11720
hcmp_lane,excepted_endpoints,40
hcmp_lane,exceptions,12
hcmp_lane,hold_slack_ns,0.010481
hcmp_lane,max_delays_ns,1
hcmp_lane,period_ns,1
hcmp_lane,power_mw,62.6411
hcmp_lane,setup_slack_ns,0.079572
hcmp_lane,synth_cells,23112
hcmp_lane,timed_endpoints,28169
hcmp_lane,wire_length_um,177540
