run,block,stage,rtl_snapshot,outline_um,setup_wns_wb_ps,setup_tns_wb_ps,setup_wns_nr_ps,hold_wns_ff_ps,overflow,drc,cell_area_um2,utilization_pct,cells,slvt_pct,record
1,cal_channel,synth,1,,,,,,,,3808.6,,31450,0.00,01_partition_outline.rst
2,cal_channel,place,1,82.08,-286.8,-99086.1,-210.7,10.0,,,3938.7,60.5,30208,0.00,01_partition_outline.rst
3,cal_channel,place,2,82.08,-91.1,-3107.4,-53.0,-2.4,,,3766.2,57.9,27942,0.01,01_partition_outline.rst
4,cal_channel,globalplace,3,79.38,,,,,,,,,,,03_flow_checks.rst
5,cal_channel,place,3,79.38,-101.0,-3114.3,-63.0,-1.8,0,,3785.5,62.2,28170,0.01,01_partition_outline.rst
6,weaver_cal,synth,1,,,,,,,,6153.8,,47563,0.00,05_top_place.rst
7,weaver_cal,place,4,405.702 x 133.11,-351.4,-29741.0,-275.3,-2.4,13,,5602.1,,35732,0.00,05_top_place.rst
8,weaver_cal,place,5,406.242 x 133.11,-342.7,-51029.6,-266.6,-1.6,0,,5633.6,,35955,0.00,05_top_place.rst
9,cal_channel,place,6,79.38,-100.4,-3115.2,-62.3,-1.8,,,3249.5,53.5,23884,0.01,01_partition_outline.rst
10,cal_channel,place,6,73.71,-96.4,-3109.3,-58.3,-2.3,0,,3250.9,62.1,23894,0.01,02_partition_place.rst
11,weaver_cal,place,6,383.562 x 127.44,-499.5,-136984.7,-423.5,-2.2,0,,5466.7,,34904,0.01,05_top_place.rst
12,weaver_cal,synth,6,,,,,,,,4737.0,,33864,0.00,08_top_engine_rtl.rst
13,weaver_cal,synth,7,,,,,,,,5567.5,,38797,0.00,07_top_channel_rtl.rst
14,weaver_cal,synth,8,,,,,,,,4867.3,,35135,0.00,08_top_engine_rtl.rst
15,cal_channel,globalplace,6,73.71,,,,,,,,,,,09_incremental_make.rst
16,weaver_cal,globalplace,6,383.562 x 127.44,,,,,,,,,,,10_top_endpoints.rst
17,cal_channel,place,6,73.71,27.2,0.0,65.2,-2.4,0,,3249.8,62.05,23887,0.00,13_partition_route.rst
18,cal_channel,cts,6,73.71,2.4,0.0,,15.0,,,,,,,13_partition_route.rst
19,cal_channel,final,6,73.71,-1.6,-1.6,74.5,-3.8,0,0,3350.8,63.97,24842,,13_partition_route.rst
20,weaver_cal,place,9,383.562 x 127.44,-136.1,-16278.0,,-6.0,,,6420.9,,38971,0.00,14_top_place.rst
21,weaver_cal,place,10,383.562 x 127.44,-107.6,-789.2,-31.5,-14.3,,,,,38567,,14_top_place.rst
22,weaver_cal,place,10,383.562 x 127.44,-110.3,-4085.8,-34.2,-14.6,,,,,37839,,14_top_place.rst
23,weaver_cal,place,11,383.562 x 127.44,-1.8,-1.8,74.2,-14.7,,,6417.5,,38708,0.00,14_top_place.rst
24,weaver_cal,place,12,383.562 x 127.44,-128.3,-1054.9,-52.2,-14.5,,,,69.89,38724,,14_top_place.rst
25,weaver_cal,place,13,383.562 x 127.44,-141.2,-683.1,,-14.6,,,,69.98,38816,,14_top_place.rst
26,weaver_cal,place,14,383.562 x 127.44,-27.5,-83.6,48.6,-14.6,,,6450.1,70.21,39488,0.00,14_top_place.rst
27,weaver_cal,synth,14,,,,,,,,5529.4,,38311,0.00,14_top_place.rst
28,cal_channel,final,6,73.71,-9.1,-37.2,67.0,13.3,0,0,3352.4,64.00,24875,,13_partition_route.rst
30,weaver_cal,place,14,383.562 x 127.44,44.8,0.0,82.8,-14.3,,,6375.1,70.06,38697,0.00,15_top_route.rst
29,cal_channel,final,6,73.71,0.3,0.0,76.4,13.2,0,0,3349.6,63.95,25650,,17_partition_route.rst
31,weaver_cal,cts,14,383.562 x 127.44,-968.1,,,,,,,,,,15_top_route.rst
32,weaver_cal,route,14,383.562 x 127.44,-47.5,-1784.2,,-249.3,0,,,,,,15_top_route.rst
33,weaver_cal,route,14,383.562 x 127.44,-99.5,-6605.3,,-335.1,0,,,,,,15_top_route.rst
34,weaver_cal,final,14,383.562 x 127.44,-69.7,-1943.6,6.4,-86.0,0,0,7338.7,72,,,15_top_route.rst
35,weaver_cal,cts,14,383.562 x 127.44,,,,,,,,,,,18_top_clock.rst
36,weaver_cal,cts,14,383.562 x 127.44,,,,,,,,,,,18_top_clock.rst
37,weaver_cal,cts,14,383.562 x 127.44,,,,,,,,,,,18_top_clock.rst
38,weaver_cal,place,14,383.562 x 127.44,46.5,0.0,103.4,-14.4,,,6370.8,70.05,38669,0.00,18_top_clock.rst
38,weaver_cal,cts,14,383.562 x 127.44,2.0,,,-20.2,,,,,,,18_top_clock.rst
39,weaver_cal,cts,14,383.562 x 127.44,-39.1,,,10.7,,,,,,,18_top_clock.rst
38,weaver_cal,final,14,383.562 x 127.44,-46.8,-873.9,,-42.7,0,0,7579.0,72.55,49016,0.63,19_top_signoff.rst
40,weaver_cal,cts,14,383.562 x 127.44,31.1,,,-8.9,,,,,,,22_top_run40.rst
40,weaver_cal,grt,14,383.562 x 127.44,-107.5,,,-34.3,52,,,,,,22_top_run40.rst
41,weaver_cal,cts,15,383.562 x 127.44,-7.5,,,10.4,,,,,,,22_top_run40.rst
42,cal_channel,final,6,73.71,0.3,0.0,76.4,13.2,0,0,3349.6,63.95,25650,,23_release_attempt.rst
42,weaver_cal,grt,15,383.562 x 127.44,-374.8,,,5.1,0,,,,,,23_release_attempt.rst
43,weaver_cal,cts,15,383.562 x 127.44,-28.4,,,5.0,,,,,,,24_top_hold_density.rst
43,weaver_cal,grt,15,383.562 x 127.44,-43.4,,,5.0,0,,,,,,24_top_hold_density.rst
43,weaver_cal,final,15,383.562 x 127.44,-0.7,-0.7,75.3,-74.5,0,0,7389.9,,,,25_top_run43.rst
44,weaver_cal,final,15,383.562 x 127.44,3.9,0.0,80.0,-2.6,0,0,7413.9,,,,26_top_port_hold.rst
45,weaver_cal,cts,15,383.562 x 127.44,-80.0,,,5.0,,,,,,,26_top_port_hold.rst
45,weaver_cal,grt,15,383.562 x 127.44,-41.7,,,-13.5,0,,,,,,26_top_port_hold.rst
48,weaver_cal,final,15,383.562 x 127.44,,,,-0.35,0,0,,,,,26_top_port_hold.rst
50,weaver_cal,final,15,383.562 x 127.44,-21.1,-96.7,55.0,2.0,0,0,7419.9,72.2,47094,,28_release_run.rst
52,weaver_cal,final,15,383.562 x 127.44,5.0,0.0,81.1,1.8,,,,,,,28_release_run.rst
51,weaver_cal,final,15,383.562 x 127.44,5.0,0.0,81.1,1.8,0,0,7419.9,72.2,47094,0.80,28_release_run.rst
55,weaver_cal,final,15,383.562 x 127.44,4.4,0.0,80.5,0.8,,,,,,,29_partition_pin_ladder.rst
56,weaver_cal,final,15,383.562 x 127.44,4.4,0.0,80.5,0.8,0,0,7419.5,72.2,47094,0.80,29_partition_pin_ladder.rst
57,weaver_cal,cts,16,383.562 x 127.44,-46.1,,,,,,,,,,31_clock_duty_cycle.rst
58,weaver_cal,cts,16,383.562 x 127.44,-46.1,,,,,,,,,,31_clock_duty_cycle.rst
60,weaver_cal,cts,16,383.562 x 127.44,-46.1,,,,,,,,,,31_clock_duty_cycle.rst
60,weaver_cal,grt,16,383.562 x 127.44,-79.4,,,5.0,,,,,,,31_clock_duty_cycle.rst
61,weaver_cal,grt,16,383.562 x 127.44,-68.0,,,5.0,,,,,,,31_clock_duty_cycle.rst
62,weaver_cal,cts,16,383.562 x 127.44,-46.1,,,,,,,,,,31_clock_duty_cycle.rst
63,weaver_cal,grt,16,383.562 x 127.44,-79.7,,,5.0,,,,,,,31_clock_duty_cycle.rst
64,weaver_cal,eco,16,383.562 x 127.44,-50.4,,,,,,,,,,31_clock_duty_cycle.rst
65,weaver_cal,signoff,16,383.562 x 127.44,-30.6,-205.2,45.5,1.8,,0,,,,,31_clock_duty_cycle.rst
66,weaver_cal,grt,16,383.562 x 127.44,-65.3,,,5.0,,,,,,,32_partition_pin_slew.rst
66,weaver_cal,signoff,16,383.562 x 127.44,36.9,0.0,113.0,3.0,,0,,,,,32_partition_pin_slew.rst
67,weaver_cal,signoff,16,383.562 x 127.44,36.9,0.0,113.0,3.0,,0,,,,,32_partition_pin_slew.rst
68,cal_channel,signoff,17,73.71,15.9,0.0,84.5,13.2,,0,3358.6,,,,34_rtl_mends_layout.rst
68,weaver_cal,grt,17,383.562 x 127.44,-9.0,,,5.0,0,,,,,,34_rtl_mends_layout.rst
68,weaver_cal,signoff,17,383.562 x 127.44,-37.6,-525.0,38.4,1.7,,0,7479.4,,,,34_rtl_mends_layout.rst
70,weaver_cal,signoff,17,383.562 x 127.44,4.9,0.0,75.5,3.2,,0,7485.6,,,,35_pulse_trim_flat_hold.rst
71,weaver_cal,signoff,17,383.562 x 127.44,5.4,0.0,75.5,3.5,,0,7484.8,,,,36_split_sizing.rst
