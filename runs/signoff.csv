name,figure,value
cal_channel,bench_samples_per_cycle,4
cal_channel,cell_area_um2,3358.62
cal_channel,core_area_um2,5275.12
cal_channel,die_area_um2,5433.16
cal_channel,excepted_endpoints,366
cal_channel,exceptions,38
cal_channel,hold_slack_ns,0.013225
cal_channel,max_delays_ns,0.9
cal_channel,period_ns,0.941176
cal_channel,power_mw,14.9038
cal_channel,setup_slack_ns,0.015937
cal_channel,synth_cells,25856
cal_channel,timed_endpoints,14952
cal_channel,wire_length_um,104040
weaver_cal,bench_samples_per_cycle,4
weaver_cal,cell_area_um2,7484.82
weaver_cal,core_area_um2,48330.4
weaver_cal,die_area_um2,48881.1
weaver_cal,excepted_endpoints,542
weaver_cal,exceptions,80
weaver_cal,hold_slack_ns,0.003547
weaver_cal,max_delays_ns,0.9
weaver_cal,period_ns,0.941176
weaver_cal,power_mw,133.364
weaver_cal,setup_slack_ns,0.005357
weaver_cal,synth_cells,39151
weaver_cal,timed_endpoints,69551
weaver_cal,wire_length_um,415019
