name,figure,value
msc_slice,bench_cycles,2655
msc_slice,bench_flush_cycles,13332
msc_slice,bench_hit_latency_cycles,6
msc_slice,bench_line_rate_pct,100
msc_slice,bench_lookup_rate_pct,100
msc_slice,bench_mixed_lookup_rate_pct,73.2
msc_slice,bench_read_hit_latency_cycles,5
msc_slice,bench_response_wait_max,7
msc_slice,bench_steady_end_ns,1858
msc_slice,bench_steady_start_ns,858
msc_slice,bench_write_hit_latency_cycles,6
msc_slice,cell_area_um2,20953.7
msc_slice,core_area_um2,53366.4
msc_slice,die_area_um2,56226.5
msc_slice,excepted_endpoints,1056
msc_slice,exceptions,13
msc_slice,hold_slack_ns,-0.01284
msc_slice,max_delays_ns,1
msc_slice,period_ns,1
msc_slice,power_mw,109.256
msc_slice,setup_slack_ns,-0.141733
msc_slice,synth_cells,111201
msc_slice,timed_endpoints,111072
msc_slice,wire_length_um,1.89512e+06
