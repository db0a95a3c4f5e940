name,figure,value
hcmp,bench_events_per_pixel_cycle,0.999
hcmp,cell_area_um2,3270.72
hcmp,core_area_um2,103016
hcmp,die_area_um2,104261
hcmp,excepted_endpoints,1064
hcmp,exceptions,25
hcmp,hold_slack_ns,0.008472
hcmp,max_delays_ns,1
hcmp,period_ns,1
hcmp,power_mw,549.089
hcmp,setup_slack_ns,0.016094
hcmp,synth_cells,16103
hcmp,timed_endpoints,28224
hcmp,wire_length_um,273159
hcmp_lane,bench_events_per_pixel_cycle,0.999
hcmp_lane,cell_area_um2,3829.95
hcmp_lane,core_area_um2,11535.5
hcmp_lane,die_area_um2,11682.7
hcmp_lane,excepted_endpoints,40
hcmp_lane,exceptions,12
hcmp_lane,hold_slack_ns,0.010893
hcmp_lane,max_delays_ns,1
hcmp_lane,period_ns,1
hcmp_lane,power_mw,62.6429
hcmp_lane,setup_slack_ns,0.018774
hcmp_lane,synth_cells,23172
hcmp_lane,timed_endpoints,27953
hcmp_lane,wire_length_um,174523
