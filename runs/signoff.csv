name,figure,value
ila_engine,bench_engine_max_rsp_per_kcycle,71
ila_engine,bench_engine_min_rsp_per_kcycle,71
ila_engine,bench_idle_latency_cycles,9
ila_engine,bench_peak_from_ns,1848
ila_engine,bench_peak_to_ns,26712
ila_engine,bench_pt_toggle_bits_per_cycle,256
ila_engine,bench_req_per_kcycle,571
ila_engine,bench_rsp_per_kcycle,571
ila_engine,cell_area_um2,3448.36
ila_engine,core_area_um2,10729.5
ila_engine,die_area_um2,10757.9
ila_engine,excepted_endpoints,0
ila_engine,exceptions,2
ila_engine,hold_slack_ns,0.004102
ila_engine,period_ns,0.8888
ila_engine,power_mw,9.1812
ila_engine,setup_slack_ns,0.010012
ila_engine,synth_cells,18115
ila_engine,timed_endpoints,20158
ila_engine,wire_length_um,175909
ila_top,bench_engine_max_rsp_per_kcycle,71
ila_top,bench_engine_min_rsp_per_kcycle,71
ila_top,bench_idle_latency_cycles,9
ila_top,bench_peak_from_ns,1848
ila_top,bench_peak_to_ns,26712
ila_top,bench_pt_toggle_bits_per_cycle,256
ila_top,bench_req_per_kcycle,571
ila_top,bench_rsp_per_kcycle,571
ila_top,cell_area_um2,4910.92
ila_top,core_area_um2,103526
ila_top,die_area_um2,103649
ila_top,excepted_endpoints,4
ila_top,exceptions,6
ila_top,hold_slack_ns,0.002786
ila_top,max_delays_ns,0.8888
ila_top,period_ns,0.8888
ila_top,power_mw,101.691
ila_top,setup_slack_ns,0.002635
ila_top,synth_cells,26335
ila_top,timed_endpoints,31850
ila_top,wire_length_um,429842
