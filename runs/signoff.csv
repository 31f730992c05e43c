name,figure,value
bf_subarray,bench_cycles,10576
bf_subarray,bench_latency_cycles,19
bf_subarray,bench_latency_spread_cycles,0
bf_subarray,bench_throughput_msps,983.12
bf_subarray,cell_area_um2,3314
bf_subarray,core_area_um2,10000.4
bf_subarray,die_area_um2,10440.8
bf_subarray,excepted_endpoints,0
bf_subarray,exceptions,2
bf_subarray,hold_slack_ns,0.012616
bf_subarray,period_ns,0.941
bf_subarray,power_mw,25.6418
bf_subarray,setup_slack_ns,0.050087
bf_subarray,synth_cells,19715
bf_subarray,timed_endpoints,9694
bf_subarray,wire_length_um,109580
