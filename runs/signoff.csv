name,figure,value
rtr_slice,bench_latency_cycles,8
rtr_slice,bench_slice_mheaders_per_s,1100.1
rtr_slice,cell_area_um2,3848.74
rtr_slice,core_area_um2,7803.36
rtr_slice,die_area_um2,8351.63
rtr_slice,excepted_endpoints,0
rtr_slice,exceptions,1
rtr_slice,hold_slack_ns,0.010299
rtr_slice,period_ns,0.909
rtr_slice,power_mw,21.4472
rtr_slice,setup_slack_ns,0.011668
rtr_slice,synth_cells,20188
rtr_slice,timed_endpoints,22010
rtr_slice,wire_length_um,172064
wivenhoe_rtr,bench_latency_cycles,8
wivenhoe_rtr,bench_slice_mheaders_per_s,1099.7
wivenhoe_rtr,cell_area_um2,5700.44
wivenhoe_rtr,core_area_um2,54558.1
wivenhoe_rtr,die_area_um2,55586
wivenhoe_rtr,excepted_endpoints,4
wivenhoe_rtr,exceptions,3
wivenhoe_rtr,hold_slack_ns,0.009491
wivenhoe_rtr,max_delays_ns,0.909
wivenhoe_rtr,period_ns,0.909
wivenhoe_rtr,power_mw,146.562
wivenhoe_rtr,setup_slack_ns,0.01113
wivenhoe_rtr,synth_cells,25765
wivenhoe_rtr,timed_endpoints,28030
wivenhoe_rtr,wire_length_um,625529
