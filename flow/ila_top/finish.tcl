source flow/ila_top/libraries.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set dir [file dirname $::env(OUTPUT)]
set start [clock seconds]

# Fill every row, with plain fillers only: decap cells added after routing can break spacing to the wires.
# A filler takes the implant of its neighbours, so each vt has its own (the engine's finish met DPL-0050 with
# LVT fillers alone).
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# the database and the DEF are written before extraction, which drops the router's patches
write_db $::env(OUTPUT)
write_def $dir/6_final.def
write_verilog -remove_cells $fillers $dir/6_final.v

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
    # setup as sign-off reads func, with scan_en low; hold with it free, which covers the shift paths too
    if {$check eq "setup"} { set_case_analysis 0 [get_ports scan_en] }
    puts "report $check $corner: worst [format %.1f [sta::worst_slack -corner $corner -$side]] ps, total [format %.1f [sta::total_negative_slack -corner $corner -$side]] ps"
    if {$check eq "setup"} { unset_case_analysis [get_ports scan_en] }
  }
  report_clock_skew -corner $corner -digits 1
}
report_clock_latency -include_internal_latency -digits 1
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner ss -group_path_count 3 -digits 1
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "report run time: [expr {[clock seconds] - $start}] s"
