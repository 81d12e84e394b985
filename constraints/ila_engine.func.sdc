# core clock
create_clock -name clk -period 888.8 [get_ports clk]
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

# scan_en is low in functional operation
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# cluster ports: the top's 400 ps plus its port buffer and edge wire
set cluster_inputs [get_ports {clu_req_valid clu_req_data[*] clu_rsp_ready}]
set cluster_outputs [get_ports {clu_req_ready clu_rsp_valid clu_rsp_data[*]}]
set_input_delay {*}$outside -max 445 $cluster_inputs
set_input_delay {*}$outside -min 0 $cluster_inputs
set_output_delay {*}$outside -max 460 $cluster_outputs
set_output_delay {*}$outside -min 0 $cluster_outputs

# spine inputs: launched by top registers
set spine_inputs [get_ports {rst_n iss_grant_lookup iss_grant_cfg rsp_valid rsp_data[*] cfg_timeout[*] tmo_hold}]
set_input_delay {*}$outside -max 400 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# spine outputs: captured by top registers
# Each group's budget is the time that the top takes after the engine's pin, from the top's routed sign-off
# timing (doc/constraints.rst). The grant lookups go through the issue logic, the request words straight to
# the transmit slots.
set lookup_outputs [get_ports {iss_lookup_valid iss_lookup_channel[*] iss_cfg_valid}]
set request_outputs [get_ports {iss_req_valid iss_req_data[*]}]
set spine_outputs [get_ports {crd_rsp_valid crd_rsp_channel[*] crd_tmo_valid crd_tmo_channel[*] evt_stale evt_duplicate evt_timeout}]
set_output_delay {*}$outside -max 640 $lookup_outputs
set_output_delay {*}$outside -max 300 $request_outputs
set_output_delay {*}$outside -max 600 $spine_outputs
set_output_delay {*}$outside -min 0 [concat $lookup_outputs $request_outputs $spine_outputs]

# scan ports
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
