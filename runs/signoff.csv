name,figure,value
roc_slice,bench_hit_latency_cycles,7
roc_slice,bench_line_completion_cycles,20
roc_slice,bench_throughput_gbps,128
roc_slice,bench_window_end_ns,4482.5
roc_slice,bench_window_start_ns,1482.5
roc_slice,bench_workload_retries,0
roc_slice,cell_area_um2,4399.47
roc_slice,core_area_um2,15407.7
roc_slice,die_area_um2,15648.4
roc_slice,excepted_endpoints,0
roc_slice,exceptions,8
roc_slice,hold_slack_ns,0.00727
roc_slice,period_ns,1
roc_slice,power_mw,22.4163
roc_slice,setup_slack_ns,-0.010307
roc_slice,synth_cells,24174
roc_slice,timed_endpoints,34233
roc_slice,wire_length_um,214428
roc_top,bench_hit_latency_cycles,7
roc_top,bench_line_completion_cycles,20
roc_top,bench_throughput_gbps,128
roc_top,bench_window_end_ns,4482.5
roc_top,bench_window_start_ns,1482.5
roc_top,bench_workload_retries,0
roc_top,cell_area_um2,6506.06
roc_top,core_area_um2,173500
roc_top,die_area_um2,174430
roc_top,die_aspect,1.60116
roc_top,excepted_endpoints,12
roc_top,exceptions,10
roc_top,hold_slack_ns,-0.006165
roc_top,max_delays_ns,1
roc_top,period_ns,1
roc_top,power_mw,194.972
roc_top,setup_slack_ns,-0.11437
roc_top,synth_cells,13370
roc_top,timed_endpoints,39406
roc_top,wire_length_um,1.29111e+06
