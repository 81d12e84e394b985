source flow/ila_top/libraries.tcl
read_db $::env(INPUT)
set dir [file dirname $::env(OUTPUT)]
set start [clock seconds]

# Detailed route to convergence, as at the engine: the router ends at zero violations or at its own last pass,
# and the violations it leaves, if any, stay in 5_2_route_drc.rpt for the ECO stage to stop on. A marker
# report after every iteration (5_2_route_drc.rpt-N.rpt) lets the markers be placed by position while the
# route runs, so that a route that stops converging is read and stopped early.
source flow/ila_top/routing_layers.tcl
detailed_route -output_drc $dir/5_2_route_drc.rpt -output_maze $dir/5_2_maze.log -drc_report_iter_step 1 -verbose 1
puts "report detailed route run time: [expr {[clock seconds] - $start}] s"
check_placement -verbose
write_db $::env(OUTPUT)
