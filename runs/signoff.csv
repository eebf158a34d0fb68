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
irf_top,bench_groups_per_cycle,1
irf_top,bench_workload_end_ns,1543.12
irf_top,bench_workload_start_ns,43.125
irf_top,cell_area_um2,4700.11
irf_top,core_area_um2,86117.7
irf_top,die_area_um2,86792.2
irf_top,excepted_endpoints,212
irf_top,exceptions,7
irf_top,hold_slack_ns,0.006144
irf_top,max_delays_ns,3.75
irf_top,period_ns,1.25
irf_top,power_mw,80.1964
irf_top,setup_slack_ns,0.100639
irf_top,synth_cells,21256
irf_top,timed_endpoints,22926
irf_top,wire_length_um,498174
