source flow/ila_top/libraries.tcl
read_db $::env(INPUT)
# the repair view leaves scan_en free, so that repair builds the enable's tree and times it with the core clock
read_sdc $::env(SDC_REPAIR)
source flow/common/parasitics.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# the fanout limit makes every repair build trees for the reset and scan enable nets, which reach thousands of flops
set_max_fanout 24 [current_design]
set start [clock seconds]

# port buffers
# every port gets a buffer, which the placer pulls into the edge rows next to its pin
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# spine
# the band between the engine rows, found from the engines
set block [ord::get_db_block]
set die [$block getDieArea]
set spine_bottom [$die yMax]
set spine_top [$die yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < [$die yMax] / 2} {
    set spine_bottom [expr {min($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {max($spine_top, [$box yMin])}]
  }
}

# pass-through stages
# each stage sits in a strip at its own edge of the spine, in the order of its pins, with every port buffer
# between its flop and its pin. Left to the placer, the stages slide along the bus, and the busy east end
# pushed the second stage up to 100 um away from pt_out_data. They are held during global placement
# and legalized with the rest.
# The strips start 0.432 um inside the grid's pin keep-out (grid_plan.tcl), where the spine's M5 pairs begin.
# Inside the keep-out the cells draw from the M1 and M2 rails alone, and with the strips at the die edge the
# first routed top dropped 17.6 mV on VSS and 13.0 mV on VDD at the east end against a limit of 14 mV, at
# cells 0.3 um from the edge (runs/top_pass5.rst); each bit's wire from its pin now crosses the keep-out.
source flow/ila_top/grid_plan.tcl
set spine_rows {}
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y >= $spine_bottom && $y < $spine_top && $y ni $spine_rows} {
    lappend spine_rows $y
  }
}
set spine_rows [lsort -integer $spine_rows]
set site [ord::microns_to_dbu 0.054]
set margin [expr {$site * int(ceil($grid_keepout / 0.054)) + [ord::microns_to_dbu 0.432]}]
set pass_cells {}
foreach {stage port east} {u_pass.west_stage pt_in_data 0 u_pass.pt_out_data pt_out_data 1} {
  set bits {}
  for {set bit 0} {$bit < 512} {incr bit} {
    set term [$block findBTerm "$port\[$bit\]"]
    set flop [$block findInst "$stage\\\[$bit\\\]\$_DFF_P_"]
    set buffer NULL
    foreach iterm [[$term getNet] getITerms] {
      set buffer [$iterm getInst]
    }
    if {$flop eq "NULL" || $buffer eq "NULL"} {
      error "$port\[$bit\] has no pass-through flop or port buffer"
    }
    set box [$term getBBox]
    lappend bits [list [expr {[$box yMin] + [$box yMax]}] $flop $buffer]
  }
  set used {}
  set index 0
  foreach entry [lsort -integer -index 0 $bits] {
    lassign $entry -> flop buffer
    set row [expr {$index * [llength $spine_rows] / 512}]
    set y [lindex $spine_rows $row]
    set slot [expr {[dict exists $used $row] ? [dict get $used $row] : 0}]
    set flop_width [[$flop getMaster] getWidth]
    set buffer_width [[$buffer getMaster] getWidth]
    # each pair leaves room for one HB4xp67 (7 sites), where hold repair puts the delay of the bit's input
    set pair [expr {$flop_width + $buffer_width + 11 * [ord::microns_to_dbu 0.054]}]
    if {$east} {
      set x [expr {[$die xMax] - $margin - ($slot + 1) * $pair}]
      set cells [list $flop $x $buffer [expr {$x + $pair - $buffer_width}]]
    } else {
      set x [expr {[$die xMin] + $margin + $slot * $pair}]
      set cells [list $buffer $x $flop [expr {$x + $pair - $flop_width}]]
    }
    foreach {inst x} $cells {
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend pass_cells $inst
    }
    dict set used $row [expr {$slot + 1}]
    incr index
  }
}

# cluster port buffers
# Each cluster port's buffer stands in the edge rows straight inside its pin, in the row nearest the die edge
# that is free there, with a site to spare on each side. Left to the placer, 172 of u_eng3's 380 stood more than
# 2 um to the side of their pins after legalization, and their wires along the north band beside u_eng3
# overflowed global routing by 140.
set north_edge [$die yMin]
set south_edge [$die yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set north_edge [expr {max($north_edge, [[$inst getBBox] yMax])}]
  set south_edge [expr {min($south_edge, [[$inst getBBox] yMin])}]
}
set band_rows [dict create north {} south {}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $north_edge} {
    dict set band_rows north [lsort -unique -integer -decreasing [concat [dict get $band_rows north] [$box yMin]]]
  } elseif {[$box yMax] <= $south_edge} {
    dict set band_rows south [lsort -unique -integer [concat [dict get $band_rows south] [$box yMin]]]
  }
}
set band_buffers [dict create north {} south {}]
foreach term [$block getBTerms] {
  if {![string match clu* [$term getName]]} continue
  set buffer NULL
  foreach iterm [[$term getNet] getITerms] {
    set buffer [$iterm getInst]
  }
  if {$buffer eq "NULL"} {
    error "[$term getName] has no port buffer"
  }
  set box [$term getBBox]
  set side [expr {[$box yMin] > ([$die yMin] + [$die yMax]) / 2 ? "north" : "south"}]
  dict lappend band_buffers $side [list [expr {([$box xMin] + [$box xMax]) / 2}] $buffer]
}
set placed_buffers 0
dict for {side entries} $band_buffers {
  set rows [dict get $band_rows $side]
  if {[llength $rows] == 0} {
    error "no edge rows on the $side side"
  }
  set row_end [dict create]
  foreach y $rows {
    dict set row_end $y [$die xMin]
  }
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry x buffer
    set width [expr {[[$buffer getMaster] getWidth] + 2 * $site}]
    set target [expr {[$die xMin] + $site * round(double($x - [$die xMin] - $width / 2) / $site)}]
    set chosen ""
    foreach y $rows {
      if {[dict get $row_end $y] <= $target} {
        set chosen $y
        break
      }
    }
    if {$chosen eq ""} {
      set chosen [lindex $rows 0]
      foreach y $rows {
        if {[dict get $row_end $y] < [dict get $row_end $chosen]} {
          set chosen $y
        }
      }
      set target [dict get $row_end $chosen]
    }
    $buffer setLocation [expr {$target + $site}] $chosen
    $buffer setPlacementStatus FIRM
    lappend pass_cells $buffer
    dict set row_end $chosen [expr {$target + $width}]
    incr placed_buffers
  }
}
puts "report cluster port buffers placed at their pins: $placed_buffers"

# global placement
# The spine is sized for about half its area in cells. At a density of 0.7 the packer's entry registers stood
# at 74% of their area once the tree's gates and 218 hold cells had joined them, and they and the issue
# arbiter held 622 of the 906 markers after the third attempt's sixth pass of detailed routing; 0.6 leaves
# them more room.
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1
foreach inst $pass_cells {
  $inst setPlacementStatus PLACED
}
puts "global placement: [expr {[clock seconds] - $start}] s"

# electrical and setup repair
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
puts "repair: [expr {[clock seconds] - $start}] s"

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
puts "detailed placement: [expr {[clock seconds] - $start}] s"

# port and repair buffers join the supplies
global_connect
write_db $::env(OUTPUT)

# cells and utilization
# the edge rows beside the engines hold the cluster ports' buffers
set spine_area [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] * [ord::dbu_to_microns [expr {$spine_top - $spine_bottom}]]}]
set cells 0
set slvt 0
set flops 0
set area 0.0
set spine_cells_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {[string match SDFH* [$master getName]]} { incr flops }
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set area [expr {$area + $cell_area}]
  lassign [$inst getLocation] x y
  if {$y >= $spine_bottom && $y < $spine_top} {
    set spine_cells_area [expr {$spine_cells_area + $cell_area}]
  }
}
puts [format "report cells %d (taps left out), %d scan flops, SLVT %.1f %%" $cells $flops [expr {100.0 * $slvt / $cells}]]
puts [format "report cell area %.0f um2, in the spine %.0f um2 of %.0f um2 (%.1f %%)" $area $spine_cells_area $spine_area [expr {100.0 * $spine_cells_area / $spine_area}]]

# timing at placement
foreach corner {ss ff} {
  foreach {check side} {setup -max hold -min} {
    puts "report $check $corner: worst [format %.1f [sta::worst_slack -corner $corner $side]] ps, total [format %.1f [sta::total_negative_slack -corner $corner $side]] ps"
  }
}
report_checks -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# issue loop
# every grant decision ends in the grant registers of top_issue, which feed its own state in the next cycle
puts "report issue loop"
report_checks -path_delay max -corner ss -to [get_pins {u_issue.grant_*/D u_issue.*_granted*/D}] -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner ss -through [get_pins {u_issue.grant_*/QN}] -to [get_pins {u_issue.*/D}] -digits 1
