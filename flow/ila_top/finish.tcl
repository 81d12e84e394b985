source flow/ila_top/libraries.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set dir [file dirname $::env(OUTPUT)]
set start [clock seconds]

# fill every row. Plain fillers only: decap cells added after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

# the database and the DEF are written before extraction, which drops the router's patches
write_db $::env(OUTPUT)
write_def $dir/6_final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $dir/6_final.v

# extraction, one spef read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# reports
set cells 0
set fill 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    incr fill
  } elseif {![[$inst getMaster] isBlock] && ![string match TAPCELL* $master]} {
    incr cells
  }
}
puts "report cells $cells (taps, fill and engines left out), $fill fillers"
report_design_area
foreach corner {ss ff} {
  foreach {check side} {setup max hold min} {
    puts "report $check $corner: worst [format %.1f [sta::worst_slack -corner $corner -$side]] ps, total [format %.1f [sta::total_negative_slack -corner $corner -$side]] ps"
  }
  report_clock_skew -corner $corner -digits 1
}
report_clock_latency -include_internal_latency -digits 1
report_checks -path_delay max -corner ss -group_path_count 3 -digits 1
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "report run time: [expr {[clock seconds] - $start}] s"
