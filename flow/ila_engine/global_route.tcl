source flow/common/platform.tcl
set dir $::env(ENGINE_DIR)
read_db $dir/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/ila_engine.func.sdc
source flow/ila_engine/input_hold.sdc
source flow/common/parasitics.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set start [clock seconds]

proc report_stage {stage} {
  foreach corner {ss ff} {
    foreach {check side} {setup max hold min} {
      puts "report $stage $check $corner: worst [format %.1f [sta::worst_slack -corner $corner -$side]] ps, total [format %.1f [sta::total_negative_slack -corner $corner -$side]] ps"
    }
  }
  report_clock_skew -digits 1
  report_design_area
  puts "report $stage run time: [expr {[clock seconds] - $::start}] s"
}

# global route on M2 to M5, the clock on M4 and M5. Overflow is kept for the report and judged
# before detailed routing starts.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
pin_access
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route"

# repair on the routed estimate, then route the moved nets again
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100

# scan_en free for the scan-enable nets' slew and the shift paths' hold
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 6
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $dir/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage "global route repair"
write_db $dir/5_1_grt.odb
report_checks -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner ss -group_path_count 2 -digits 1
report_checks -path_delay min -corner ff -group_path_count 2 -digits 1
