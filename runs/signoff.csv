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
