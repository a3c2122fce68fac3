name,figure,value
slc_quad,bench_hit_latency_cycles,5
slc_quad,bench_lookups_per_kcycle,3655
slc_quad,bench_memory_requests_per_kcycle,800
slc_quad,bench_virus_end_ns,13280.5
slc_quad,bench_virus_start_ns,1280.5
slc_quad,cell_area_um2,3715.41
slc_quad,core_area_um2,111883
slc_quad,die_area_um2,113421
slc_quad,excepted_endpoints,239
slc_quad,exceptions,13
slc_quad,hold_slack_ns,0.007726
slc_quad,max_delays_ns,11
slc_quad,period_ns,1
slc_quad,power_mw,244.784
slc_quad,setup_slack_ns,0.005065
slc_quad,synth_cells,24373
slc_quad,timed_endpoints,12926
slc_quad,wire_length_um,313839
slc_slice,bench_hit_latency_cycles,5
slc_slice,bench_lookups_per_kcycle,3655
slc_slice,bench_memory_requests_per_kcycle,800
slc_slice,bench_virus_end_ns,13280.5
slc_slice,bench_virus_start_ns,1280.5
slc_slice,cell_area_um2,4193.24
slc_slice,core_area_um2,20046.2
slc_slice,die_area_um2,21363.8
slc_slice,excepted_endpoints,20
slc_slice,exceptions,3
slc_slice,hold_slack_ns,0.009085
slc_slice,max_delays_ns,1
slc_slice,period_ns,1
slc_slice,power_mw,57.1336
slc_slice,setup_slack_ns,0.010671
slc_slice,synth_cells,25592
slc_slice,timed_endpoints,18280
slc_slice,wire_length_um,267287
