name,figure,value
cal_channel,bench_samples_per_cycle,4
cal_channel,cell_area_um2,3349.61
cal_channel,core_area_um2,5275.12
cal_channel,die_area_um2,5433.16
cal_channel,excepted_endpoints,366
cal_channel,exceptions,38
cal_channel,hold_slack_ns,0.013188
cal_channel,max_delays_ns,0.9
cal_channel,period_ns,0.941176
cal_channel,power_mw,14.8523
cal_channel,setup_slack_ns,0.000325
cal_channel,synth_cells,25833
cal_channel,timed_endpoints,14910
cal_channel,wire_length_um,101542
weaver_cal,bench_samples_per_cycle,4
weaver_cal,cell_area_um2,7419.47
weaver_cal,core_area_um2,48330.4
weaver_cal,die_area_um2,48881.1
weaver_cal,excepted_endpoints,542
weaver_cal,exceptions,80
weaver_cal,hold_slack_ns,0.000766
weaver_cal,max_delays_ns,0.9
weaver_cal,period_ns,0.941176
weaver_cal,power_mw,132.642
weaver_cal,setup_slack_ns,0.004374
weaver_cal,synth_cells,39008
weaver_cal,timed_endpoints,69353
weaver_cal,wire_length_um,322099
