source flow/ila_top/libraries.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source flow/common/parasitics.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_max_fanout 24 [current_design]
set dir [file dirname $::env(OUTPUT)]
set start [clock seconds]

proc report_stage {stage} {
  foreach corner {ss ff} {
    foreach {check side} {setup max hold min} {
      if {$check eq "setup"} { set_case_analysis 0 [get_ports scan_en] }
      puts "report $stage $check $corner: worst [format %.1f [sta::worst_slack -corner $corner -$side]] ps, total [format %.1f [sta::total_negative_slack -corner $corner -$side]] ps"
      if {$check eq "setup"} { unset_case_analysis [get_ports scan_en] }
    }
  }
  puts "report $stage run time: [expr {[clock seconds] - $::start}] s"
}

# global route on M2 to M7, the clock on M4 to M7
source flow/ila_top/routing_layers.tcl
pin_access
# Timing-driven global routing recomputed the parasitics and slack of the whole top inside every rip-up round
# (CalculatePartialSlack): the route had not ended after 55 minutes. Repair after global routing takes care of
# timing instead.
global_route -congestion_iterations 10 -critical_nets_percentage 0 -allow_congestion -congestion_report_file $dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route"

# repair on the routed estimate, then route the moved nets again
repair_design -slew_margin 10 -cap_margin 10
# setup with scan_en held low as sign-off reads func, hold with it free so that the shift paths count
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 6
global_route -start_incremental
detailed_placement
global_route -end_incremental -critical_nets_percentage 0 -allow_congestion -congestion_report_file $dir/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage "global route repair"
global_connect
write_db $::env(OUTPUT)
