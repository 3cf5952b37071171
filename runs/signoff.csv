name,figure,value
swq_slice,bench_accept_latency_max,4
swq_slice,bench_batch_expand_permille,1000
swq_slice,bench_batch_phase_end_ns,6712
swq_slice,bench_batch_phase_start_ns,3883
swq_slice,bench_cycles,9069
swq_slice,bench_dispatch_permille,2000
swq_slice,bench_ingress_permille,1000
swq_slice,cell_area_um2,4343.28
swq_slice,core_area_um2,11554.4
swq_slice,die_area_um2,18384.8
swq_slice,excepted_endpoints,0
swq_slice,exceptions,6
swq_slice,hold_slack_ns,0.001514
swq_slice,period_ns,1.176
swq_slice,power_mw,23.7091
swq_slice,setup_slack_ns,0.044716
swq_slice,synth_cells,22744
swq_slice,timed_endpoints,54612
swq_slice,wire_length_um,444684
swq_top,bench_accept_latency_max,4
swq_top,bench_batch_expand_permille,1000
swq_top,bench_batch_phase_end_ns,6712
swq_top,bench_batch_phase_start_ns,3883
swq_top,bench_cycles,8939
swq_top,bench_dispatch_permille,2000
swq_top,bench_ingress_permille,1000
swq_top,cell_area_um2,13711.4
swq_top,core_area_um2,283977
swq_top,die_area_um2,283977
swq_top,excepted_endpoints,2096
swq_top,exceptions,10
swq_top,hold_slack_ns,0.008008
swq_top,max_delays_ns,1.176
swq_top,period_ns,1.176
swq_top,power_mw,230.155
swq_top,setup_slack_ns,0.058367
swq_top,synth_cells,44786
swq_top,timed_endpoints,149908
swq_top,wire_length_um,3.34781e+06
