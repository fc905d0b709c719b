name,figure,value
rfp,bench_completions_per_cycle,3
rfp,bench_cycles,3450
rfp,bench_lookups_per_cycle,4
rfp,bench_loop_hit_percent,93.917
rfp,bench_probes_per_cycle,2
rfp,bench_train_drop_percent,3.987
rfp,bench_train_drops,622
rfp,cell_area_um2,14647.1
rfp,core_area_um2,30643.1
rfp,die_area_um2,31451.1
rfp,excepted_endpoints,862
rfp,exceptions,12
rfp,hold_slack_ns,0.009212
rfp,max_delays_ns,0.909
rfp,period_ns,0.909
rfp,power_mw,61.3423
rfp,setup_slack_ns,0.077955
rfp,synth_cells,77862
rfp,timed_endpoints,75824
rfp,wire_length_um,887842
rfp_eco1,bench_completions_per_cycle,3
rfp_eco1,bench_cycles,3450
rfp_eco1,bench_lookups_per_cycle,4
rfp_eco1,bench_loop_hit_percent,93.917
rfp_eco1,bench_probes_per_cycle,2
rfp_eco1,bench_single_probe_probes_per_cycle,1
rfp_eco1,bench_train_drop_percent,3.987
rfp_eco1,bench_train_drops,622
rfp_eco1,cell_area_um2,14648.4
rfp_eco1,core_area_um2,30643.1
rfp_eco1,die_area_um2,31451.1
rfp_eco1,excepted_endpoints,864
rfp_eco1,exceptions,12
rfp_eco1,hold_slack_ns,0.009212
rfp_eco1,max_delays_ns,0.909
rfp_eco1,period_ns,0.909
rfp_eco1,power_mw,61.345
rfp_eco1,setup_slack_ns,0.069917
rfp_eco1,synth_cells,77472
rfp_eco1,timed_endpoints,75828
rfp_eco1,wire_length_um,888452
