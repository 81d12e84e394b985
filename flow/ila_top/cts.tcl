source flow/ila_top/libraries.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC_FUNC)
source flow/common/parasitics.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_max_fanout 24 [current_design]
set block [ord::get_db_block]
set start [clock seconds]

# clock gates
# the packer's entry gates each clock about 160 registers through a tree of their own, which the builder balanced
# against the free registers 80 ps early at FF, and hold repair ran out of buffers (RSZ-0060 at 7,959).
# As in the engine, each gate is split into copies of 16 registers placed among them.
proc split_by_place {sinks groups} {
  if {$groups == 1} {
    return [list $sinks]
  }
  set points {}
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    lappend points [list $sink [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set low [expr {$groups / 2}]
  set cut [expr {[llength $points] * $low / $groups}]
  set first [lmap point [lrange $points 0 [expr {$cut - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $points $cut end] {lindex $point 0}]
  return [concat [split_by_place $first $low] [split_by_place $second [expr {$groups - $low}]]]
}

proc move_to_centre {inst sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $inst setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $inst setPlacementStatus PLACED
}

set gate_size 16
set gates 0
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks [lsearch -all -inline -not -exact [lmap term [$gated getITerms] {expr {[$term isInputSignal] ? $term : ""}}] ""]
  set groups [expr {([llength $sinks] + $gate_size - 1) / $gate_size}]
  if {$groups < 2} {
    continue
  }
  incr gates
  set parts [split_by_place $sinks $groups]
  move_to_centre $inst [lindex $parts 0]
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
    foreach term [$inst getITerms] {
      set name [[$term getMTerm] getName]
      if {$name ne "GCLK" && [$term getNet] ne "NULL"} {
        [$copy findITerm $name] connect [$term getNet]
      }
    }
    set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
    [$copy findITerm GCLK] connect $net
    foreach sink $part {
      $sink disconnect
      $sink connect $net
    }
    move_to_centre $copy $part
    incr copies
  }
}
puts "clock gates: $gates split into [expr {$gates + $copies}]"
detailed_placement

# clock tree
# the engines' clock pins go on the macro tree, which the builder starts earlier by the insertion delay
# that each engine's Liberty gives (min and max_clock_tree_path), so that their flops are clocked with the top's
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets
puts "clock tree: [expr {[clock seconds] - $start}] s"

# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# balance of the engines' flops against the top's, at the slow corner
proc insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\s*\(scalar\)\s*\{\s*values\s*\(\s*"([0-9.]+)"} $text -> value]} {
    return $value
  }
  return 0
}
set engine_insertion [insertion $::env(ENGINE_LIB_SLOW)]
report_worst_slack -max
set top_sum 0
set top_count 0
foreach pin [get_pins */CLK] {
  set inst [$block findInst [string range [get_full_name $pin] 0 end-4]]
  if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
    set top_sum [expr {$top_sum + [get_property $pin arrival_max_rise]}]
    incr top_count
  }
}
set top_mean [expr {$top_sum / $top_count}]
for {set index 0} {$index < 8} {incr index} {
  set pin_arrival [get_property [get_pins u_eng$index/clk] arrival_max_rise]
  puts [format "report clock u_eng%d: pin %.1f ps, flops %.1f ps, against the top's mean %.1f ps" \
    $index $pin_arrival [expr {$pin_arrival + $engine_insertion}] $top_mean]
}

# repair against the built tree, at both corners, with scan_en free so that the shift paths get their hold buffers
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 6 -max_buffer_percent 40
puts "repair: [expr {[clock seconds] - $start}] s"

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect
write_db $::env(OUTPUT)

# reports
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
puts "report cells $cells (taps left out)"
report_design_area
foreach corner {ss ff} {
  foreach {check side} {setup max hold min} {
    puts "report $check $corner: worst [format %.1f [sta::worst_slack -corner $corner -$side]] ps, total [format %.1f [sta::total_negative_slack -corner $corner -$side]] ps"
  }
  report_clock_skew -corner $corner -digits 1
}
report_clock_latency -include_internal_latency -digits 1
report_checks -path_delay max -corner ss -group_path_count 3 -digits 1
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "report issue loop"
report_checks -path_delay max -corner ss -to [get_pins {u_issue.grant_*/D u_issue.*_granted*/D}] -digits 1
puts "run time: [expr {[clock seconds] - $start}] s"
