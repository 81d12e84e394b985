# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ocv
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram liberty has a single typical view, so its derate is doubled
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# scan_en is high through shift, so every chain shifts
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan ports
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports keep the func budgets, which the slow clock meets with room
set functional_inputs [get_ports {clu_req_valid clu_req_data[*] clu_rsp_ready rst_n iss_grant_lookup iss_grant_cfg rsp_valid rsp_data[*] cfg_timeout[*] tmo_hold}]
set functional_outputs [get_ports {clu_req_ready clu_rsp_valid clu_rsp_data[*] iss_lookup_valid iss_lookup_channel[*] iss_cfg_valid iss_req_valid iss_req_data[*] crd_rsp_valid crd_rsp_channel[*] crd_tmo_valid crd_tmo_channel[*] evt_stale evt_duplicate evt_timeout}]
set_input_delay {*}$outside -max 445 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 600 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
