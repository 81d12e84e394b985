# shift clock
create_clock -name clk -period 10000 [get_ports clk]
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
# scan_en is high while the chains shift, so every chain shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan ports
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports, which hold still while the chains shift
set functional_inputs [get_ports {pcs_* clu* pt_*} -filter "direction == input"]
set functional_outputs [get_ports {pcs_* clu* pt_*} -filter "direction == output"]
set_input_delay {*}$outside -max 4000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 4000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# reset
# rst_n is asynchronous and reaches only the synchronizer's first flop, so it is bounded to one core period and has no hold check
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
