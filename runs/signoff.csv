name,figure,value
irf_slice,bench_groups_per_cycle,1
irf_slice,bench_workload_end_ns,1543.12
irf_slice,bench_workload_start_ns,43.125
irf_slice,cell_area_um2,3691.06
irf_slice,core_area_um2,7423.03
irf_slice,die_area_um2,7656.77
irf_slice,excepted_endpoints,0
irf_slice,exceptions,2
irf_slice,hold_slack_ns,0.011987
irf_slice,period_ns,1.25
irf_slice,power_mw,8.06691
irf_slice,setup_slack_ns,0.126011
irf_slice,synth_cells,21246
irf_slice,timed_endpoints,9120
irf_slice,wire_length_um,294938
