name,figure,value
ila_engine,bench_idle_latency_cycles,9
ila_engine,bench_req_per_kcycle,571
ila_engine,bench_rsp_per_kcycle,571
ila_engine,cell_area_um2,3486.65
ila_engine,core_area_um2,10729.5
ila_engine,die_area_um2,10757.9
ila_engine,excepted_endpoints,0
ila_engine,exceptions,2
ila_engine,hold_slack_ns,-0.002551
ila_engine,period_ns,0.8888
ila_engine,power_mw,9.16401
ila_engine,setup_slack_ns,-0.023696
ila_engine,synth_cells,18036
ila_engine,timed_endpoints,20158
ila_engine,wire_length_um,176972
