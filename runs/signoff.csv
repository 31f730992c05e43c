name,figure,value
bf_subarray,bench_cycles,10576
bf_subarray,bench_latency_cycles,19
bf_subarray,bench_latency_spread_cycles,0
bf_subarray,bench_throughput_msps,983.12
bf_subarray,cell_area_um2,3322.97
bf_subarray,core_area_um2,9681.41
bf_subarray,die_area_um2,10114.7
bf_subarray,excepted_endpoints,0
bf_subarray,exceptions,2
bf_subarray,hold_slack_ns,0.009443
bf_subarray,period_ns,0.941
bf_subarray,power_mw,25.6683
bf_subarray,setup_slack_ns,0.077412
bf_subarray,synth_cells,19715
bf_subarray,timed_endpoints,9698
bf_subarray,wire_length_um,110909
bf_subarray_b,bench_cycles,10576
bf_subarray_b,bench_latency_cycles,19
bf_subarray_b,bench_latency_spread_cycles,0
bf_subarray_b,bench_throughput_msps,983.12
bf_subarray_b,cell_area_um2,3323.95
bf_subarray_b,core_area_um2,9681.41
bf_subarray_b,die_area_um2,10114.7
bf_subarray_b,excepted_endpoints,0
bf_subarray_b,exceptions,2
bf_subarray_b,hold_slack_ns,0.010022
bf_subarray_b,period_ns,0.941
bf_subarray_b,power_mw,25.6947
bf_subarray_b,setup_slack_ns,0.075507
bf_subarray_b,synth_cells,19716
bf_subarray_b,timed_endpoints,9700
bf_subarray_b,wire_length_um,110968
treherne_bf,bench_cycles,10576
treherne_bf,bench_latency_cycles,19
treherne_bf,bench_latency_spread_cycles,0
treherne_bf,bench_throughput_msps,983.12
treherne_bf,cell_area_um2,2186.24
treherne_bf,core_area_um2,105340
treherne_bf,die_area_um2,106833
treherne_bf,excepted_endpoints,24
treherne_bf,exceptions,10
treherne_bf,hold_slack_ns,0.010908
treherne_bf,max_delays_ns,10.941
treherne_bf,period_ns,0.941
treherne_bf,power_mw,221.543
treherne_bf,setup_slack_ns,0.077137
treherne_bf,synth_cells,5604
treherne_bf,timed_endpoints,14266
treherne_bf,wire_length_um,225494
treherne_bf_b,bench_cycles,10576
treherne_bf_b,bench_latency_cycles,19
treherne_bf_b,bench_latency_spread_cycles,0
treherne_bf_b,bench_throughput_msps,983.12
treherne_bf_b,cell_area_um2,2186.24
treherne_bf_b,core_area_um2,105340
treherne_bf_b,die_area_um2,106833
treherne_bf_b,excepted_endpoints,24
treherne_bf_b,exceptions,10
treherne_bf_b,hold_slack_ns,0.010548
treherne_bf_b,max_delays_ns,10.941
treherne_bf_b,period_ns,0.941
treherne_bf_b,power_mw,221.844
treherne_bf_b,setup_slack_ns,0.074157
treherne_bf_b,synth_cells,5609
treherne_bf_b,timed_endpoints,14282
treherne_bf_b,wire_length_um,226135
