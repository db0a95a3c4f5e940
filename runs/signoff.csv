name,figure,value
hcmp,bench_events_per_pixel_cycle,0.999
hcmp,cell_area_um2,3243.99
hcmp,core_area_um2,103016
hcmp,die_area_um2,104261
hcmp,excepted_endpoints,1064
hcmp,exceptions,25
hcmp,hold_slack_ns,0.009168
hcmp,max_delays_ns,1
hcmp,period_ns,1
hcmp,power_mw,549.185
hcmp,setup_slack_ns,0.008899
hcmp,synth_cells,16103
hcmp,timed_endpoints,28224
hcmp,wire_length_um,268163
hcmp_lane,bench_events_per_pixel_cycle,0.999
hcmp_lane,cell_area_um2,3832.75
hcmp_lane,core_area_um2,11534.5
hcmp_lane,die_area_um2,11682.2
hcmp_lane,excepted_endpoints,40
hcmp_lane,exceptions,12
hcmp_lane,hold_slack_ns,0.012004
hcmp_lane,max_delays_ns,1
hcmp_lane,period_ns,1
hcmp_lane,power_mw,62.6747
hcmp_lane,setup_slack_ns,0.002645
hcmp_lane,synth_cells,23172
hcmp_lane,timed_endpoints,27953
hcmp_lane,wire_length_um,174491
