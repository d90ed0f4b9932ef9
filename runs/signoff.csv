name,figure,value
fail_merger,bench_backlog_next_window_stall_cycles,0
fail_merger,bench_backlog_stall_cycles,1068
fail_merger,bench_ingress_rate_permille,1000
fail_merger,bench_slice_rate_permille,500
fail_merger,bench_window_end_cycles,1675
fail_merger,bench_write_latency_cycles,9
fail_merger,cell_area_um2,710907
fail_merger,core_area_um2,7.00979e+06
fail_merger,die_area_um2,7.45017e+06
fail_merger,excepted_endpoints,678
fail_merger,exceptions,16
fail_merger,hold_slack_ns,0.014326
fail_merger,max_delays_ns,68.695
fail_merger,period_ns,8.695
fail_merger,power_mw,54.9607
fail_merger,setup_slack_ns,0.179503
fail_merger,synth_cells,22663
fail_merger,timed_endpoints,54386
fail_merger,wire_length_um,2.7509e+06
hash_slice,bench_backlog_next_window_stall_cycles,0
hash_slice,bench_backlog_stall_cycles,1068
hash_slice,bench_ingress_rate_permille,1000
hash_slice,bench_slice_rate_permille,500
hash_slice,bench_window_end_cycles,1675
hash_slice,bench_write_latency_cycles,9
hash_slice,cell_area_um2,313345
hash_slice,core_area_um2,1.17962e+06
hash_slice,die_area_um2,1.2137e+06
hash_slice,excepted_endpoints,0
hash_slice,exceptions,4
hash_slice,hold_slack_ns,0.04802
hash_slice,period_ns,8.695
hash_slice,power_mw,8.46427
hash_slice,setup_slack_ns,0.019147
hash_slice,synth_cells,14601
hash_slice,timed_endpoints,22267
hash_slice,wire_length_um,1.244e+06
