source flow/ila_top/libraries.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC_FUNC)
source flow/common/parasitics.tcl
set dir [file dirname $::env(OUTPUT)]

# global route
# on the first-cut spine thirty rip-up rounds took over 25 minutes without converging, so the rounds are bounded
source flow/ila_top/routing_layers.tcl
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $dir/congestion.rpt
write_db $::env(OUTPUT)

# congestion by region
# each marker of the report is one overflowing gcell over all layers, summed here by region, by tenth of the width
# and by the nets that cross it
set block [ord::get_db_block]
set die [$block getDieArea]
set spine_bottom [ord::dbu_to_microns [$die yMax]]
set spine_top 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < [$die yMax] / 2} {
    set spine_bottom [expr {min($spine_bottom, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set spine_top [expr {max($spine_top, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set file [open $dir/congestion.rpt]
set overflow {}
set crossing {}
while {[gets $file line] >= 0} {
  if {[regexp {^violation type: (\S+)} $line -> direction]} continue
  if {[regexp {srcs: (.*)} $line -> sources]} continue
  if {[regexp {overflow:(\d+)} $line -> amount]} continue
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
  set y [expr {($y0 + $y1) / 2}]
  set tenth [expr {int(10 * ($x0 + $x1) / 2 / [ord::dbu_to_microns [$die dx]])}]
  set region [expr {$y > $spine_bottom && $y < $spine_top ? "spine" : "engine rows"}]
  dict incr overflow "$region, $direction" $amount
  dict incr overflow "$region, x from [expr {$tenth * 10}]%" $amount
  foreach source $sources {
    regsub {^net:} $source {} net
    regsub {\[\d+\]$} $net {} net
    if {[string match _* $net] || [string match net* $net]} { set net "internal nets" }
    dict incr crossing "$region, x from [expr {$tenth * 10}]%, $net" $amount
  }
}
close $file
foreach key [lsort [dict keys $overflow]] {
  puts "report overflow $key: [dict get $overflow $key]"
}
foreach {key amount} [lrange [lsort -integer -decreasing -stride 2 -index 1 $crossing] 0 39] {
  puts "report crossing $key: $amount"
}

# timing on global-route parasitics
estimate_parasitics -global_routing
foreach corner {ss ff} {
  foreach {check side} {setup -max hold -min} {
    puts "report $check $corner: worst [format %.1f [sta::worst_slack -corner $corner $side]] ps, total [format %.1f [sta::total_negative_slack -corner $corner $side]] ps"
  }
}
report_checks -path_delay max -corner ss -digits 1 -fields {slew cap fanout}

# pictures
# the placed picture shows the spine's cells with the registers of each unit highlighted (pass-through green,
# packer yellow, receive parser cyan, response route magenta, request path red, issue dark green, configuration purple).
# Over the engines M2 to M5 are blocked, so the congestion map shows M6, where the spine's buses spill over,
# and only its gcells at 90% of capacity or more.
set pictures $::env(PICTURES)
set die_area "0 0 [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]"
set spine_area "0 [expr {$spine_bottom - 3}] [ord::dbu_to_microns [$die dx]] [expr {$spine_top + 3}]"
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
set group 0
foreach unit {u_pass u_txpack u_rxparse u_rsproute u_reqpath u_issue u_cfg} {
  select -type Inst -name "$unit.*" -highlight $group
  incr group
}
gui::clear_selections
save_image -area $spine_area -width 1000 $pictures/ila_top_placed.png
catch {gui::clear_highlights -1}

gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing Layer M6
gui::set_heatmap Routing DisplayMin 90
gui::set_heatmap Routing ShowLegend 1
save_image -area $die_area -width 300 $pictures/ila_top_congestion.png
exit
