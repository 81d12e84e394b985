source flow/common/platform.tcl
set dir $::env(ENGINE_DIR)
read_db $dir/2_3_pdn.odb
read_sdc constraints/ila_engine.func.sdc
source flow/common/parasitics.tcl

# scan_en stays free in the flow, so that its tree is buffered and shift paths are repaired too.
# It switches only at the shift clock, so the flow times it from the clock edge rather than
# from the spine budget, and setup repair is spent on functional paths.
unset_case_analysis [get_ports scan_en]
set_input_delay -max 0 -clock clk [get_ports scan_en]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# the fanout limit makes every repair, the placer's own included, build trees for rst_n and scan_en
# (about 5,000 loads each) instead of chains of slew buffers
set_max_fanout 24 [current_design]
set start [clock seconds]

# global placement
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1
puts "global placement: [expr {[clock seconds] - $start}] s"

# port buffers, so that rst_n, scan_en and the outputs get their own drivers, then electrical and setup repair
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
puts "repair: [expr {[clock seconds] - $start}] s"

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
puts "detailed placement: [expr {[clock seconds] - $start}] s"

# port and repair buffers came after the grid, so their supply pins are joined here
global_connect

write_db $dir/3_place.odb

# reports in func as sign-off reads it, with scan_en held low again
read_sdc constraints/ila_engine.func.sdc
estimate_parasitics -placement
proc count_cells {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && [string match $pattern [$master getName]]} {
      incr count
    }
  }
  return $count
}
set cells [count_cells *]
set slvt [count_cells *_ASAP7_75t_SL]
set lvt [count_cells *_ASAP7_75t_L]
puts "report cells $cells (taps and srams left out), [count_cells SDFH*] scan flops"
puts "report vt: SLVT [format %.1f [expr {100.0 * $slvt / $cells}]] %, LVT [format %.1f [expr {100.0 * $lvt / $cells}]] %"
report_design_area
foreach corner {ss ff} {
  foreach {check side} {setup -max hold -min} {
    puts "report $check $corner: worst [format %.1f [sta::worst_slack -corner $corner $side]] ps, total [format %.1f [sta::total_negative_slack -corner $corner $side]] ps"
  }
}
report_checks -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
