source flow/ila_top/libraries.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC_FUNC)
source flow/common/parasitics.tcl
set dir [file dirname $::env(OUTPUT)]

# global route
# a few rip-up rounds are enough to measure the spine, and thirty took over 25 minutes without converging
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $dir/congestion.rpt
write_db $::env(OUTPUT)

# congestion by region
# each marker of the report is one overflowing gcell, counted here by layer and by the region that holds its centre
set block [ord::get_db_block]
set die [$block getDieArea]
set spine_bottom [$die yMax]
set spine_top [$die yMin]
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
while {[gets $file line] >= 0} {
  if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} continue
  set y [expr {($y0 + $y1) / 2}]
  set x [expr {($x0 + $x1) / 2}]
  set region [expr {$y > $spine_bottom && $y < $spine_top ? "spine" : "engine rows"}]
  set tenth [expr {int(10 * $x / [ord::dbu_to_microns [$die dx]])}]
  dict incr overflow "$region $layer"
  dict incr overflow "$region x$tenth"
}
close $file
foreach key [lsort [dict keys $overflow]] {
  puts "report overflow gcells, $key: [dict get $overflow $key]"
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
set pictures $::env(PICTURES)
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width 520 $pictures/ila_top_placed.png

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -width 520 $pictures/ila_top_congestion.png
exit
