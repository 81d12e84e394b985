# usage: MODE=func|shift CORNER=slow|fast SIGNOFF_OUT=build/signoff SEQ_LIBERTY=dir sta -no_init -exit scripts/flat_timing.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(SIGNOFF_OUT)
set process [dict get {slow SS fast FF} $corner]
set engines {u_eng0 u_eng1 u_eng2 u_eng3 u_eng4 u_eng5 u_eng6 u_eng7}

# one corner per session, as at sign-off, with the sequential cells from the check's own copies
foreach vt {LVT RVT SLVT} {
  foreach {family date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_$date
  }
  read_liberty $::env(SEQ_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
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

# port budgets against the mean clock arrival at the top's own registers
# The top's sign-off times the engines as abstracts, which the helper's at_mean_arrival leaves out of the mean.
# Flat, the engines' earlier-clocked flops would pull the mean forward and every port budget with it, so the
# sdc is read with the same reference taken over the top's registers alone.
proc top_mean_arrival {clock} {
  set name [get_name [get_clocks $clock]]
  set all [::clock_arrival::latencies]
  if {![dict exists $all $name]} {
    error "top_mean_arrival: $name reaches no register"
  }
  set pins {}
  set times {}
  set everywhere {}
  dict for {pin corners} [dict get $all $name] {
    dict for {scene time} $corners {
      dict lappend everywhere $scene $time
    }
    if {[lindex [split [get_full_name $pin] /] 0] in $::engines} continue
    dict set pins $pin $corners
    dict for {scene time} $corners {
      dict lappend times $scene $time
    }
  }
  if {![dict size $pins]} {
    error "top_mean_arrival: $name reaches no register of the top"
  }
  set means [dict map {scene values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]

  # the register nearest the mean, as the helper ranks them
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {scene time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $means $scene]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "top_mean_arrival: $name reaches every register of the top inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  set flat [lindex [dict values $everywhere] 0]
  puts [format "reference %s, mean clock arrival %.1f ps over %d of the top's registers (%.1f ps over all %d)" \
    $label [expr {[lindex [dict values $means] 0] * 1e12}] [dict size $pins] \
    [expr {[tcl::mathop::+ {*}$flat] / [llength $flat] * 1e12}] [llength $flat]]
  return [list -clock $name -reference_pin $pin]
}

set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set sta_propagate_all_clocks 1
set sdc [read [open constraints/ila_top.$mode.sdc]]
if {[regsub -all {\[at_mean_arrival clk\]} $sdc {[top_mean_arrival clk]} sdc] != 1} {
  error "constraints/ila_top.$mode.sdc: expected one call of at_mean_arrival clk"
}
eval $sdc
set_propagated_clock [all_clocks]

# the engine is gates here, so its kit cells take the common 5% and its srams 10%, as in the sdc
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
# the cluster inputs, whose paths into the engines miss at the top in the hierarchical run
puts "cluster inputs, worst setup endpoints:"
report_checks -path_delay max -from [get_ports clu*] -group_path_count 3 -format end -digits 1
puts "register to register, worst setup endpoints:"
report_checks -path_delay max -from [all_registers -clock_pins] -group_path_count 3 -format end -digits 1
puts "inputs, worst hold endpoints:"
report_checks -path_delay min -from [all_inputs] -group_path_count 3 -format end -digits 1
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "flat %s %s setup %.4f hold %.4f" $mode $corner [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
