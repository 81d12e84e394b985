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
# The builder put the engines' clock pins on a macro tree of their own and delayed the top's registers to the
# engines' insertion delay (371 ps at SS): the engine pins came 310 ps to 339 ps after the root and the top's
# registers 697 ps, with 6,280 hold buffers. The engine pins therefore leave the builder's net, the builder
# clocks the top's registers alone, and a trunk drives the engine pins afterwards: a root buffer at the die's
# centre, one for each half and one for each column of engines, between its north and south pins. The earlier
# of the two sides is then delayed by a chain of buffers at its root, until the engines' flops (pin plus
# insertion delay) and the top's registers meet at SS.
set clock_net [[$block findBTerm clk] getNet]
set engine_clock [odb::dbNet_create $block clk_engines]
set engine_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ila_engine"} {
    set term [$inst findITerm clk]
    $term disconnect
    $term connect $engine_clock
    lappend engine_pins $term
  }
}
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets

proc clock_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}
set die [$block getDieArea]
set spine_y 0
foreach term $engine_pins {
  set spine_y [expr {$spine_y + ([[$term getBBox] yMin] + [[$term getBBox] yMax]) / 2}]
}
set spine_y [ord::dbu_to_microns [expr {$spine_y / [llength $engine_pins]}]]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set trunk [odb::dbNet_create $block clk_engines_trunk]
clock_buffer clkbuf_engines_root BUFx12_ASAP7_75t_L $middle $spine_y $clock_net $trunk
# one buffer for each half, and one for each column of engines, whose north and south pins share its x
set columns [dict create]
foreach term $engine_pins {
  dict lappend columns [expr {([[$term getBBox] xMin] + [[$term getBBox] xMax]) / 2}] $term
}
foreach side {west east} {
  set xs {}
  dict for {x pins} $columns {
    if {($side eq "west") == ([ord::dbu_to_microns $x] < $middle)} {
      lappend xs $x
    }
  }
  set side_net [odb::dbNet_create $block clk_engines_$side]
  clock_buffer clkbuf_engines_$side BUFx12_ASAP7_75t_L \
    [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]] $spine_y $trunk $side_net
  foreach x [lsort -integer $xs] {
    set column [lsearch [lsort -integer [dict keys $columns]] $x]
    set net [odb::dbNet_create $block clk_engines_column$column]
    foreach term [dict get $columns $x] {
      $term disconnect
      $term connect $net
    }
    clock_buffer clkbuf_engines_column$column BUFx12_ASAP7_75t_L [ord::dbu_to_microns $x] $spine_y $side_net $net
  }
}
odb::dbNet_destroy $engine_clock
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance: mean arrival of the top's registers against the engines' pins plus their insertion delay, at SS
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
proc clock_means {} {
  global block engine_insertion
  set sum 0
  set count 0
  foreach pin [get_pins */CLK] {
    set inst [$block findInst [string range [get_full_name $pin] 0 end-4]]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  set engine_sum 0
  for {set index 0} {$index < 8} {incr index} {
    set engine_sum [expr {$engine_sum + [get_property [get_pins u_eng$index/clk] arrival_max_rise] + $engine_insertion}]
  }
  return [list [expr {$sum / $count}] [expr {$engine_sum / 8}]]
}
set delays 0
while {1} {
  lassign [clock_means] top_mean engine_mean
  puts [format "report balance: top registers %.1f ps, engine flops %.1f ps, %d delay buffers" $top_mean $engine_mean $delays]
  if {abs($top_mean - $engine_mean) < 12 || $delays >= 24} {
    break
  }
  # the earlier side gets one more buffer at its root, on the clock port's net
  set late_root [expr {$top_mean < $engine_mean ? "" : "clkbuf_engines_root"}]
  set root_term ""
  foreach term [$clock_net getITerms] {
    set name [[$term getInst] getName]
    if {($late_root eq "" && $name ne "clkbuf_engines_root") || ($late_root ne "" && $name eq $late_root)} {
      set root_term $term
    }
  }
  set root [$root_term getInst]
  lassign [$root getLocation] x y
  set net [odb::dbNet_create $block clk_delay_$delays]
  $root_term disconnect
  $root_term connect $net
  clock_buffer clkbuf_delay_$delays BUFx4_ASAP7_75t_L [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $clock_net $net
  incr delays
  detailed_placement
  estimate_parasitics -placement
}
puts "clock tree: [expr {[clock seconds] - $start}] s"

# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# balance of each engine's flops against the top's, at the slow corner
report_worst_slack -max
lassign [clock_means] top_mean engine_mean
for {set index 0} {$index < 8} {incr index} {
  set pin_arrival [get_property [get_pins u_eng$index/clk] arrival_max_rise]
  puts [format "report clock u_eng%d: pin %.1f ps, flops %.1f ps, against the top's mean %.1f ps" \
    $index $pin_arrival [expr {$pin_arrival + $engine_insertion}] $top_mean]
}

# repair against the built tree, at both corners, with scan_en free so that the shift paths get their hold buffers
repair_design -slew_margin 10 -cap_margin 10
# Setup is repaired with scan_en held low, as sign-off reads func: with it free, the engines' scan_en pins
# (758.8 ps of setup in their view) missed by 567 ps and took the repair's effort. Hold is repaired with it free.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports scan_en]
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
# setup as sign-off reads func, with scan_en low; hold with scan_en free, which covers the shift paths too
foreach corner {ss ff} {
  foreach {check side} {setup max hold min} {
    if {$check eq "setup"} { set_case_analysis 0 [get_ports scan_en] }
    puts "report $check $corner: worst [format %.1f [sta::worst_slack -corner $corner -$side]] ps, total [format %.1f [sta::total_negative_slack -corner $corner -$side]] ps"
    if {$check eq "setup"} { unset_case_analysis [get_ports scan_en] }
  }
  report_clock_skew -corner $corner -digits 1
}
report_clock_latency -include_internal_latency -digits 1
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner ss -group_path_count 3 -digits 1
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "report issue loop"
report_checks -path_delay max -corner ss -to [get_pins {u_issue.grant_*/D u_issue.*_granted*/D}] -digits 1
puts "run time: [expr {[clock seconds] - $start}] s"
