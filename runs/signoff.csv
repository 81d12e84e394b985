name,figure,value
ila_engine,bench_engine_max_rsp_per_kcycle,71
ila_engine,bench_engine_min_rsp_per_kcycle,71
ila_engine,bench_idle_latency_cycles,9
ila_engine,bench_peak_from_ns,1848
ila_engine,bench_peak_to_ns,26712
ila_engine,bench_pt_toggle_bits_per_cycle,256
ila_engine,bench_req_per_kcycle,571
ila_engine,bench_rsp_per_kcycle,571
ila_engine,cell_area_um2,3474.78
ila_engine,core_area_um2,10587.2
ila_engine,die_area_um2,10615.6
ila_engine,excepted_endpoints,0
ila_engine,exceptions,2
ila_engine,hold_slack_ns,0.004012
ila_engine,period_ns,0.8888
ila_engine,power_mw,9.32509
ila_engine,setup_slack_ns,0.006047
ila_engine,synth_cells,18115
ila_engine,timed_endpoints,20158
ila_engine,wire_length_um,181740
ila_top,bench_engine_max_rsp_per_kcycle,71
ila_top,bench_engine_min_rsp_per_kcycle,71
ila_top,bench_idle_latency_cycles,9
ila_top,bench_peak_from_ns,1848
ila_top,bench_peak_to_ns,26712
ila_top,bench_pt_toggle_bits_per_cycle,256
ila_top,bench_req_per_kcycle,571
ila_top,bench_rsp_per_kcycle,571
ila_top,cell_area_um2,4900.85
ila_top,core_area_um2,101591
ila_top,die_area_um2,101713
ila_top,excepted_endpoints,4
ila_top,exceptions,6
ila_top,hold_slack_ns,0.00095
ila_top,max_delays_ns,0.8888
ila_top,period_ns,0.8888
ila_top,power_mw,102.795
ila_top,setup_slack_ns,0.000253
ila_top,synth_cells,26472
ila_top,timed_endpoints,31858
ila_top,wire_length_um,431974
