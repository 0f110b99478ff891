name,figure,value
rob_slice,bench_idle_end_ns,22108
rob_slice,bench_idle_start_ns,20288
rob_slice,bench_ingress_permille,1000
rob_slice,bench_load_end_ns,19271
rob_slice,bench_load_start_ns,1071
rob_slice,bench_read_latency_cycles,10
rob_slice,cell_area_um2,7302.82
rob_slice,core_area_um2,32127.3
rob_slice,die_area_um2,32127.3
rob_slice,excepted_endpoints,8
rob_slice,exceptions,4
rob_slice,hold_slack_ns,0.01497
rob_slice,period_ns,0.909
rob_slice,power_mw,55.4739
rob_slice,setup_slack_ns,0.05691
rob_slice,synth_cells,35836
rob_slice,timed_endpoints,46286
rob_slice,wire_length_um,549613
