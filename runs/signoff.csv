name,figure,value
hake_sf,bench_bist_cycles,2827
hake_sf,bench_idle_latency_cycles,10
hake_sf,bench_requests_per_cycle,0.978
hake_sf,bench_requests_per_cycle_device_only,0.961
hake_sf,bench_workload_window_end_ns,19402
hake_sf,bench_workload_window_start_ns,14698
hake_sf,cell_area_um2,6517.2
hake_sf,core_area_um2,102552
hake_sf,die_area_um2,105374
hake_sf,excepted_endpoints,452
hake_sf,exceptions,22
hake_sf,hold_slack_ns,0.009286
hake_sf,max_delays_ns,11.176
hake_sf,period_ns,1.176
hake_sf,power_mw,349.175
hake_sf,setup_slack_ns,0.031639
hake_sf,synth_cells,35237
hake_sf,timed_endpoints,41735
hake_sf,wire_length_um,678651
hake_slice,bench_bist_cycles,2827
hake_slice,bench_idle_latency_cycles,10
hake_slice,bench_requests_per_cycle,0.978
hake_slice,bench_requests_per_cycle_device_only,0.961
hake_slice,bench_workload_window_end_ns,19402
hake_slice,bench_workload_window_start_ns,14698
hake_slice,cell_area_um2,1995.78
hake_slice,core_area_um2,19170.9
hake_slice,die_area_um2,19775.6
hake_slice,excepted_endpoints,0
hake_slice,exceptions,3
hake_slice,hold_slack_ns,0.011012
hake_slice,period_ns,1.176
hake_slice,power_mw,80.6403
hake_slice,setup_slack_ns,0.019403
hake_slice,synth_cells,11945
hake_slice,timed_endpoints,12356
hake_slice,wire_length_um,166443
