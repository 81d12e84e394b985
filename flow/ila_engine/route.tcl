source flow/common/platform.tcl
set_thread_count 8
set dir $::env(ENGINE_DIR)
read_db $dir/5_1_grt.odb
set start [clock seconds]

# detailed route on the global guides, with the layers of set_routing_layers, so nothing above M5
detailed_route -output_drc $dir/5_2_route_drc.rpt \
  -output_maze $dir/5_2_maze.log -drc_report_iter_step 5 -verbose 1
puts "report detailed route run time: [expr {[clock seconds] - $start}] s"
check_placement -verbose
write_db $dir/5_route.odb
