name,figure,value
rtr_slice,bench_latency_cycles,8
rtr_slice,bench_slice_mheaders_per_s,1100
rtr_slice,cell_area_um2,3736.88
rtr_slice,core_area_um2,7803.36
rtr_slice,die_area_um2,8351.63
rtr_slice,excepted_endpoints,0
rtr_slice,exceptions,1
rtr_slice,hold_slack_ns,0.008117
rtr_slice,period_ns,0.909
rtr_slice,power_mw,20.9432
rtr_slice,setup_slack_ns,0.011468
rtr_slice,synth_cells,19533
rtr_slice,timed_endpoints,21772
rtr_slice,wire_length_um,174236
