name,figure,value
slc_quad,bench_hit_latency_cycles,5
slc_quad,bench_lookups_per_kcycle,3649
slc_quad,bench_memory_requests_per_kcycle,676
slc_quad,cell_area_um2,3565.64
slc_quad,core_area_um2,111883
slc_quad,die_area_um2,113421
slc_quad,excepted_endpoints,221
slc_quad,exceptions,13
slc_quad,hold_slack_ns,0.007823
slc_quad,max_delays_ns,11
slc_quad,period_ns,1
slc_quad,power_mw,242.516
slc_quad,setup_slack_ns,0.005047
slc_quad,synth_cells,24167
slc_quad,timed_endpoints,12487
slc_quad,wire_length_um,298531
slc_slice,bench_hit_latency_cycles,5
slc_slice,bench_lookups_per_kcycle,3649
slc_slice,bench_memory_requests_per_kcycle,676
slc_slice,cell_area_um2,4199.29
slc_slice,core_area_um2,20067.9
slc_slice,die_area_um2,21385.9
slc_slice,excepted_endpoints,20
slc_slice,exceptions,3
slc_slice,hold_slack_ns,0.008872
slc_slice,max_delays_ns,1
slc_slice,period_ns,1
slc_slice,power_mw,56.7247
slc_slice,setup_slack_ns,0.013709
slc_slice,synth_cells,25847
slc_slice,timed_endpoints,18196
slc_slice,wire_length_um,261606
