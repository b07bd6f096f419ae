name,figure,value
mtr,bench_event_interval_cycles,1026
mtr,bench_extender_stall_pct,2.53
mtr,bench_workload_end_ns,29290.3
mtr,bench_workload_start_ns,23152.9
mtr,cell_area_um2,26621.5
mtr,core_area_um2,61618
mtr,die_area_um2,63827.2
mtr,excepted_endpoints,320
mtr,exceptions,12
mtr,hold_slack_ns,0.001886
mtr,max_delays_ns,0.889
mtr,period_ns,0.889
mtr,power_mw,68.1575
mtr,setup_slack_ns,0.007525
mtr,synth_cells,180896
mtr,timed_endpoints,103170
mtr,wire_length_um,1.06705e+06
mtr_c1,bench_event_interval_cycles,1026
mtr_c1,bench_extender_stall_pct,2.53
mtr_c1,bench_workload_end_ns,29290.3
mtr_c1,bench_workload_start_ns,23152.9
mtr_c1,cell_area_um2,27426.8
mtr_c1,core_area_um2,61618
mtr_c1,die_area_um2,63827.2
mtr_c1,excepted_endpoints,320
mtr_c1,exceptions,12
mtr_c1,hold_slack_ns,0.000339
mtr_c1,max_delays_ns,0.889
mtr_c1,period_ns,0.889
mtr_c1,power_mw,68.4827
mtr_c1,setup_slack_ns,0.007052
mtr_c1,synth_cells,186878
mtr_c1,timed_endpoints,106014
mtr_c1,wire_length_um,1.12417e+06
