name,figure,value
irf_slice,bench_groups_per_cycle,1
irf_slice,bench_workload_end_ns,1543.12
irf_slice,bench_workload_start_ns,43.125
irf_slice,cell_area_um2,3749.76
irf_slice,core_area_um2,7423.03
irf_slice,die_area_um2,7656.77
irf_slice,excepted_endpoints,0
irf_slice,exceptions,2
irf_slice,hold_slack_ns,0.014005
irf_slice,period_ns,1.25
irf_slice,power_mw,7.96282
irf_slice,setup_slack_ns,0.131773
irf_slice,synth_cells,21409
irf_slice,timed_endpoints,9120
irf_slice,wire_length_um,289536
irf_slice_900,bench_groups_per_cycle,1
irf_slice_900,bench_workload_end_ns,1543.12
irf_slice_900,bench_workload_start_ns,43.125
irf_slice_900,cell_area_um2,3749.76
irf_slice_900,core_area_um2,7423.03
irf_slice_900,die_area_um2,7656.77
irf_slice_900,excepted_endpoints,0
irf_slice_900,exceptions,2
irf_slice_900,hold_slack_ns,0.014005
irf_slice_900,period_ns,1.111
irf_slice_900,power_mw,8.94246
irf_slice_900,setup_slack_ns,0.062773
irf_slice_900,synth_cells,21409
irf_slice_900,timed_endpoints,9120
irf_slice_900,wire_length_um,289536
irf_slice_eco,bench_groups_per_cycle,1
irf_slice_eco,bench_workload_end_ns,1543.12
irf_slice_eco,bench_workload_start_ns,43.125
irf_slice_eco,cell_area_um2,3749.76
irf_slice_eco,core_area_um2,7423.03
irf_slice_eco,die_area_um2,7656.77
irf_slice_eco,excepted_endpoints,0
irf_slice_eco,exceptions,2
irf_slice_eco,hold_slack_ns,0.014005
irf_slice_eco,period_ns,1.25
irf_slice_eco,power_mw,7.96282
irf_slice_eco,setup_slack_ns,0.131773
irf_slice_eco,synth_cells,21409
irf_slice_eco,timed_endpoints,9120
irf_slice_eco,wire_length_um,289536
irf_slice_eco_900,bench_groups_per_cycle,1
irf_slice_eco_900,bench_workload_end_ns,1543.12
irf_slice_eco_900,bench_workload_start_ns,43.125
irf_slice_eco_900,cell_area_um2,3749.76
irf_slice_eco_900,core_area_um2,7423.03
irf_slice_eco_900,die_area_um2,7656.77
irf_slice_eco_900,excepted_endpoints,0
irf_slice_eco_900,exceptions,2
irf_slice_eco_900,hold_slack_ns,0.014005
irf_slice_eco_900,period_ns,1.111
irf_slice_eco_900,power_mw,8.94246
irf_slice_eco_900,setup_slack_ns,0.062773
irf_slice_eco_900,synth_cells,21409
irf_slice_eco_900,timed_endpoints,9120
irf_slice_eco_900,wire_length_um,289536
irf_slice_recovered,bench_groups_per_cycle,1
irf_slice_recovered,bench_workload_end_ns,1543.12
irf_slice_recovered,bench_workload_start_ns,43.125
irf_slice_recovered,cell_area_um2,3715.35
irf_slice_recovered,core_area_um2,7423.03
irf_slice_recovered,die_area_um2,7656.77
irf_slice_recovered,excepted_endpoints,0
irf_slice_recovered,exceptions,2
irf_slice_recovered,hold_slack_ns,0.012602
irf_slice_recovered,period_ns,1.25
irf_slice_recovered,power_mw,9.3292
irf_slice_recovered,setup_slack_ns,0.134217
irf_slice_recovered,synth_cells,21409
irf_slice_recovered,timed_endpoints,9120
irf_slice_recovered,wire_length_um,289869
irf_slice_recovered_900,bench_groups_per_cycle,1
irf_slice_recovered_900,bench_workload_end_ns,1543.12
irf_slice_recovered_900,bench_workload_start_ns,43.125
irf_slice_recovered_900,cell_area_um2,3715.35
irf_slice_recovered_900,core_area_um2,7423.03
irf_slice_recovered_900,die_area_um2,7656.77
irf_slice_recovered_900,excepted_endpoints,0
irf_slice_recovered_900,exceptions,2
irf_slice_recovered_900,hold_slack_ns,0.012602
irf_slice_recovered_900,period_ns,1.111
irf_slice_recovered_900,power_mw,10.4788
irf_slice_recovered_900,setup_slack_ns,0.063778
irf_slice_recovered_900,synth_cells,21409
irf_slice_recovered_900,timed_endpoints,9120
irf_slice_recovered_900,wire_length_um,289869
irf_top,bench_groups_per_cycle,1
irf_top,bench_workload_end_ns,1543.12
irf_top,bench_workload_start_ns,43.125
irf_top,cell_area_um2,4603.31
irf_top,core_area_um2,86117.7
irf_top,die_area_um2,86792.2
irf_top,excepted_endpoints,212
irf_top,exceptions,7
irf_top,hold_slack_ns,0.008894
irf_top,max_delays_ns,3.75
irf_top,period_ns,1.25
irf_top,power_mw,79.4892
irf_top,setup_slack_ns,0.142693
irf_top,synth_cells,21268
irf_top,timed_endpoints,22926
irf_top,wire_length_um,500996
irf_top_900,bench_groups_per_cycle,1
irf_top_900,bench_workload_end_ns,1543.12
irf_top_900,bench_workload_start_ns,43.125
irf_top_900,cell_area_um2,4603.31
irf_top_900,core_area_um2,86117.7
irf_top_900,die_area_um2,86792.2
irf_top_900,excepted_endpoints,212
irf_top_900,exceptions,7
irf_top_900,hold_slack_ns,0.008894
irf_top_900,max_delays_ns,3.333
irf_top_900,period_ns,1.111
irf_top_900,power_mw,89.2331
irf_top_900,setup_slack_ns,0.065965
irf_top_900,synth_cells,21268
irf_top_900,timed_endpoints,22926
irf_top_900,wire_length_um,500996
irf_top_axi,bench_groups_per_cycle,1
irf_top_axi,bench_workload_end_ns,1543.12
irf_top_axi,bench_workload_start_ns,43.125
irf_top_axi,cell_area_um2,4668.6
irf_top_axi,core_area_um2,86117.7
irf_top_axi,die_area_um2,86792.2
irf_top_axi,excepted_endpoints,270
irf_top_axi,exceptions,7
irf_top_axi,hold_slack_ns,0.009335
irf_top_axi,max_delays_ns,3.75
irf_top_axi,period_ns,1.25
irf_top_axi,power_mw,91.1192
irf_top_axi,setup_slack_ns,0.12113
irf_top_axi,synth_cells,21729
irf_top_axi,timed_endpoints,23154
irf_top_axi,wire_length_um,505890
irf_top_axi_900,bench_groups_per_cycle,1
irf_top_axi_900,bench_workload_end_ns,1543.12
irf_top_axi_900,bench_workload_start_ns,43.125
irf_top_axi_900,cell_area_um2,4668.6
irf_top_axi_900,core_area_um2,86117.7
irf_top_axi_900,die_area_um2,86792.2
irf_top_axi_900,excepted_endpoints,270
irf_top_axi_900,exceptions,7
irf_top_axi_900,hold_slack_ns,0.009335
irf_top_axi_900,max_delays_ns,3.333
irf_top_axi_900,period_ns,1.111
irf_top_axi_900,power_mw,102.309
irf_top_axi_900,setup_slack_ns,0.044402
irf_top_axi_900,synth_cells,21729
irf_top_axi_900,timed_endpoints,23154
irf_top_axi_900,wire_length_um,505890
irf_top_eco,bench_groups_per_cycle,1
irf_top_eco,bench_workload_end_ns,1543.12
irf_top_eco,bench_workload_start_ns,43.125
irf_top_eco,cell_area_um2,4637.29
irf_top_eco,core_area_um2,86117.7
irf_top_eco,die_area_um2,86792.2
irf_top_eco,excepted_endpoints,212
irf_top_eco,exceptions,7
irf_top_eco,hold_slack_ns,0.009335
irf_top_eco,max_delays_ns,3.75
irf_top_eco,period_ns,1.25
irf_top_eco,power_mw,79.5062
irf_top_eco,setup_slack_ns,0.14267
irf_top_eco,synth_cells,21409
irf_top_eco,timed_endpoints,23038
irf_top_eco,wire_length_um,505057
irf_top_eco_900,bench_groups_per_cycle,1
irf_top_eco_900,bench_workload_end_ns,1543.12
irf_top_eco_900,bench_workload_start_ns,43.125
irf_top_eco_900,cell_area_um2,4637.29
irf_top_eco_900,core_area_um2,86117.7
irf_top_eco_900,die_area_um2,86792.2
irf_top_eco_900,excepted_endpoints,212
irf_top_eco_900,exceptions,7
irf_top_eco_900,hold_slack_ns,0.009335
irf_top_eco_900,max_delays_ns,3.333
irf_top_eco_900,period_ns,1.111
irf_top_eco_900,power_mw,89.252
irf_top_eco_900,setup_slack_ns,0.065942
irf_top_eco_900,synth_cells,21409
irf_top_eco_900,timed_endpoints,23038
irf_top_eco_900,wire_length_um,505057
irf_top_recovered,bench_groups_per_cycle,1
irf_top_recovered,bench_workload_end_ns,1543.12
irf_top_recovered,bench_workload_start_ns,43.125
irf_top_recovered,cell_area_um2,4637.29
irf_top_recovered,core_area_um2,86117.7
irf_top_recovered,die_area_um2,86792.2
irf_top_recovered,excepted_endpoints,212
irf_top_recovered,exceptions,7
irf_top_recovered,hold_slack_ns,0.009335
irf_top_recovered,max_delays_ns,3.75
irf_top_recovered,period_ns,1.25
irf_top_recovered,power_mw,75.6718
irf_top_recovered,setup_slack_ns,0.145276
irf_top_recovered,synth_cells,21409
irf_top_recovered,timed_endpoints,23038
irf_top_recovered,wire_length_um,505057
irf_top_recovered_900,bench_groups_per_cycle,1
irf_top_recovered_900,bench_workload_end_ns,1543.12
irf_top_recovered_900,bench_workload_start_ns,43.125
irf_top_recovered_900,cell_area_um2,4637.29
irf_top_recovered_900,core_area_um2,86117.7
irf_top_recovered_900,die_area_um2,86792.2
irf_top_recovered_900,excepted_endpoints,212
irf_top_recovered_900,exceptions,7
irf_top_recovered_900,hold_slack_ns,0.009335
irf_top_recovered_900,max_delays_ns,3.333
irf_top_recovered_900,period_ns,1.111
irf_top_recovered_900,power_mw,84.9505
irf_top_recovered_900,setup_slack_ns,0.068548
irf_top_recovered_900,synth_cells,21409
irf_top_recovered_900,timed_endpoints,23038
irf_top_recovered_900,wire_length_um,505057
