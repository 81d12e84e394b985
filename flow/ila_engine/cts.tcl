source flow/common/platform.tcl
set dir $::env(ENGINE_DIR)
read_db $dir/3_stitch.odb
read_sdc constraints/ila_engine.func.sdc
source flow/common/parasitics.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set start [clock seconds]

# Clock gates are split into copies of 16 registers each, placed among their registers. A gate
# over 150 to 190 registers had its own tree of two or three levels below it, so it was clocked
# 150 to 250 ps before the registers' mean arrival, from which the port budgets count, and the
# enable paths from the ports missed setup.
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

set block [ord::get_db_block]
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

# each SRAM is alone behind its clock gate. Left on that net for the build, the reorder buffer was
# clocked at 182 ps against 466 ps for the latest flop (SS), so the SRAMs are taken off for the build.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# clock tree
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets
foreach {pin net} $sram_clocks {
  $pin connect $net
}

# An SRAM's clock pin loads its gate's output alone, and the single-strength gate gave it 384 ps of slew
# against the 320 ps limit, which repair leaves alone on clock nets, so those gates are three times stronger.
set sram_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
foreach {pin net} $sram_clocks {
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "GCLK" && [[$term getInst] getMaster] ne $sram_gate} {
      [$term getInst] swapMaster $sram_gate
    }
  }
}
puts "clock tree: [expr {[clock seconds] - $start}] s"

# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc constraints/ila_engine.func.sdc
source flow/ila_engine/input_hold.sdc
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100

# scan_en is freed for electrical and hold repair, so that the nets to the split clock gates' SE pins
# are buffered and the shift paths get their hold buffers. Setup is repaired in func alone: against the
# 888.8 ps clock the enable's own tree fails at every clock gate.
# The hold margin of 6 ps is what flat timing of the top takes from hold inside the engine; the input paths
# have 10 ps more (flow/ila_engine/input_hold.sdc).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 6
set_case_analysis 0 [get_ports scan_en]
puts "repair: [expr {[clock seconds] - $start}] s"

# the rows between each SRAM and its outer edge are kept for the port nets that turn east there.
# Port and hold buffers placed in them overflowed global routing, so they are moved out.
# The endcaps on the core's west edge stay outside the blockage.
set die [$block getDieArea]
set west [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == [[$block getCoreArea] xMin]} {
    set west [expr {max($west, [[$inst getBBox] xMax])}]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$die yMax] - [$box yMax] < [$box yMin] - [$die yMin]} {
    odb::dbBlockage_create $block $west [$box yMax] [$box xMax] [$die yMax]
  } else {
    odb::dbBlockage_create $block $west [$die yMin] [$box xMax] [$box yMin]
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
write_db $dir/4_cts.odb

# reports
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
puts "report cells $cells (taps and srams left out)"
report_design_area
foreach corner {ss ff} {
  foreach {check side} {setup max hold min} {
    puts "report $check $corner: worst [format %.1f [sta::worst_slack -corner $corner -$side]] ps, total [format %.1f [sta::total_negative_slack -corner $corner -$side]] ps"
  }
  report_clock_skew -corner $corner -digits 1
}
report_clock_latency -digits 1
report_checks -path_delay max -corner ss -group_path_count 3 -digits 1
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "run time: [expr {[clock seconds] - $start}] s"
