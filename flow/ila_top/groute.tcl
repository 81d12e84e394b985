source flow/ila_top/libraries.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC_FUNC)
source flow/common/parasitics.tcl
set dir [file dirname $::env(OUTPUT)]

# global route
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $dir/congestion.rpt
write_db $::env(OUTPUT)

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
