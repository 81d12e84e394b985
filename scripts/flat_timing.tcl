# usage: MODE=func|shift CORNER=slow|fast SIGNOFF_OUT=build/signoff sta -no_init -exit scripts/flat_timing.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(SIGNOFF_OUT)
set process [dict get {slow SS fast FF} $corner]
set engines {u_eng0 u_eng1 u_eng2 u_eng3 u_eng4 u_eng5 u_eng6 u_eng7}

# one corner per session, as at sign-off
foreach vt {LVT RVT SLVT} {
  foreach {family date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_$date
  }
}
foreach sram {fakeram_256x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

# both levels as gates, the engine netlist under each of its eight instances
read_verilog $out/ila_engine/layout/final.v
read_verilog $out/ila_top/layout/final.v
link_design ila_top
read_spef $out/ila_top/parasitics/$process.spef
foreach engine $engines {
  read_spef -path $engine $out/ila_engine/parasitics/$process.spef
}

set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set sta_propagate_all_clocks 1
source constraints/ila_top.$mode.sdc
set_propagated_clock [all_clocks]

# the sdc derates the engine abstract by its single view; here the engine is gates, so kit cells
# inside it go back to the common 5% while the srams keep their 10%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
# the cluster inputs, whose paths into the engines miss at the top in the hierarchical run
puts "cluster inputs, worst setup endpoints:"
report_checks -path_delay max -from [get_ports clu*] -group_path_count 3 -format end -digits 1
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "flat %s %s setup %.4f hold %.4f" $mode $corner [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
