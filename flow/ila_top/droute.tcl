source flow/ila_top/libraries.tcl
read_db $::env(INPUT)
set dir [file dirname $::env(OUTPUT)]
set start [clock seconds]

# The engine's router needed 21 passes and 2.5 hours to reach zero violations. On the top, the first pass
# had reached a fifth of the die after 16 minutes, so the top stops early (an end iteration of 1 gives two
# passes), and the first full pass reaches its GDS and sign-off with what is left, which 5_2_route_drc.rpt
# and the sign-off list.
source flow/ila_top/routing_layers.tcl
detailed_route -output_drc $dir/5_2_route_drc.rpt -output_maze $dir/5_2_maze.log -verbose 1 -droute_end_iter 1
puts "report detailed route run time: [expr {[clock seconds] - $start}] s"
check_placement -verbose
write_db $::env(OUTPUT)
