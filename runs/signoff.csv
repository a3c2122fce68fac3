name,figure,value
slc_slice,bench_hit_latency_cycles,5
slc_slice,bench_lookups_per_kcycle,3591
slc_slice,cell_area_um2,4201.88
slc_slice,core_area_um2,20067.9
slc_slice,die_area_um2,21385.9
slc_slice,excepted_endpoints,20
slc_slice,exceptions,3
slc_slice,hold_slack_ns,0.003393
slc_slice,max_delays_ns,1
slc_slice,period_ns,1
slc_slice,power_mw,57.1916
slc_slice,setup_slack_ns,0.027575
slc_slice,synth_cells,25847
slc_slice,timed_endpoints,18196
slc_slice,wire_length_um,253931
