source flow/ila_top/libraries.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source flow/common/parasitics.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_max_fanout 24 [current_design]
set dir [file dirname $::env(OUTPUT)]
set start [clock seconds]

# slack as sign-off reads func, and hold in the repair view, which adds the shift paths
proc slack {stage check side corner} {
  puts "report $stage $check $corner: worst [format %.1f [sta::worst_slack -corner $corner -$side]] ps, total [format %.1f [sta::total_negative_slack -corner $corner -$side]] ps"
}

proc report_stage {stage} {
  read_sdc $::env(SDC_FUNC)
  estimate_parasitics -global_routing
  foreach corner {ss ff} {
    slack $stage setup max $corner
    slack $stage hold min $corner
  }
  read_sdc $::env(SDC_REPAIR)
  estimate_parasitics -global_routing
  slack $stage "hold with scan_en free" min ff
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
# Electrical and hold repair read the repair view, with scan_en free, so that its nets and the shift paths
# count. Setup is repaired on func as sign-off reads it.
repair_design -slew_margin 10 -cap_margin 10
read_sdc $::env(SDC_FUNC)
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
read_sdc $::env(SDC_REPAIR)
estimate_parasitics -global_routing
# HB delay cells for hold only, as in cts.tcl
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 6
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
# The repaired database is routed afresh, so that the database handed to detailed route carries one global
# route of every net. A fresh route does not by itself recover slack: on the first tree's database the
# incremental route after repair read -90.5 ps at SS and a new route of the saved database -38.7 ps, but on
# the second attempt's the fresh route read -96.0 ps after repair against -60.7 ps before it, since global
# routing moves long and clock nets by tens of picoseconds from one route to the next.
detailed_placement
grt::clear_route_guides
global_route -congestion_iterations 10 -critical_nets_percentage 0 -allow_congestion -congestion_report_file $dir/5_1_congestion_repair.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route repair"
global_connect
write_db $::env(OUTPUT)
