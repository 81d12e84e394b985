source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# register arrays become flops one element at a time, before synthesis can widen them, so that each flop keeps
# the name of its array element
yosys proc -norom
flatten
memory_collect
memory_map
opt_clean

# parameters of the top module
foreach {name value} [env_var_or_empty VERILOG_TOP_PARAMS] {
  puts "parameter $name = $value"
}

# coarse and fine generic synthesis
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)

# assertions and prints are not synthesized
chformal -remove
delete t:\$print
renames -wire
opt -purge

# flops: DFFHQx4 is on the dont-use list, so every flop maps to a DFFHQN that has a scan twin
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# gates
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
