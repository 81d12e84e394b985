# core clock
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The srams have one typical view, so they get twice the margin. The engine has a view of its own at each
# corner, written without derates, so it takes the common 5% like any other cell.
set single_view [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $single_view
set_timing_derate -late 1.10 -cell_delay $single_view

# test
# scan_en is low in functional operation, so the scan multiplexers and clock-gate test enables are static
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# pcs
set pcs_inputs [get_ports {pcs_rx_data* pcs_rx_ctl* pcs_rx_valid pcs_tx_ready}]
set pcs_outputs [get_ports {pcs_tx_data* pcs_tx_ctl*}]
set_input_delay {*}$outside -max 310 $pcs_inputs
set_input_delay {*}$outside -min 0 $pcs_inputs
set_output_delay {*}$outside -max 310 $pcs_outputs
set_output_delay {*}$outside -min 0 $pcs_outputs

# cluster ports
set cluster_inputs [get_ports {clu*_req_valid clu*_req_data* clu*_rsp_ready}]
set cluster_outputs [get_ports {clu*_req_ready clu*_rsp_valid clu*_rsp_data*}]
set_input_delay {*}$outside -max 400 $cluster_inputs
set_input_delay {*}$outside -min 0 $cluster_inputs
set_output_delay {*}$outside -max 400 $cluster_outputs
set_output_delay {*}$outside -min 0 $cluster_outputs

# pass-through bus
set_input_delay {*}$outside -max 445 [get_ports pt_in_data*]
set_input_delay {*}$outside -min 0 [get_ports pt_in_data*]
set_output_delay {*}$outside -max 445 [get_ports pt_out_data*]
set_output_delay {*}$outside -min 0 [get_ports pt_out_data*]

# scan ports
# they are idle in this mode, and a budget of 10% of the period leaves the scan_en tree room to span the die
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 89 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 89 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# reset
# rst_n is asynchronous and reaches only the synchronizer's first flop, so it is bounded to one period and has no hold check
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
