source flow/common/platform.tcl
set_thread_count 8
set dir $::env(ENGINE_DIR)
read_db $dir/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/ila_engine.func.sdc
# wire resistance for the repair's buffering; timing itself reads the extracted parasitics
source flow/common/parasitics.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set block [ord::get_db_block]
set start [clock seconds]

proc extract {name} {
  global dir platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $dir/$name.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $dir/$name.spef
  }
}

# hold is judged with scan_en free, so that the shift paths count too
proc report_eco {stage} {
  foreach corner {ss ff} {
    puts "report $stage setup $corner: worst [format %.1f [sta::worst_slack -corner $corner -max]] ps, total [format %.1f [sta::total_negative_slack -corner $corner -max]] ps"
  }
  unset_case_analysis [get_ports scan_en]
  foreach corner {ss ff} {
    puts "report $stage hold $corner: worst [format %.1f [sta::worst_slack -corner $corner -min]] ps, total [format %.1f [sta::total_negative_slack -corner $corner -min]] ps"
  }
  set_case_analysis 0 [get_ports scan_en]
  puts "report $stage run time: [expr {[clock seconds] - $::start}] s"
}

# routed parasitics, one spef read for each corner
define_process_corner -ext_model_index 0 X
extract 5_3_routed
report_eco "routed"
set setup_miss [expr {[sta::worst_slack -corner ss -max] < 0}]
unset_case_analysis [get_ports scan_en]
set hold_miss [expr {min([sta::worst_slack -corner ss -min], [sta::worst_slack -corner ff -min]) < 0}]
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 -format end

# The first use of the changes below (useful skew, 517 hold buffers, 625 new or resized cells, 1,060 nets
# routed again) ended the detailed router's first pass with 507,690 violations, on nets it had not touched,
# and the cause is not yet found. Until it is, the stage saves the routed database unchanged unless
# ENGINE_ECO=1 is given.
# Extraction drops the router's patches from the database in memory, so an unchanged database is copied.
if {![info exists ::env(ENGINE_ECO)] || $::env(ENGINE_ECO) ne "1"} {
  puts "report eco: changes off, routed database saved unchanged"
  file copy -force $dir/5_route.odb $dir/5_3_eco.odb
  exit
}

# Supply shapes that the detailed router could not keep clear of signal wires (its last report, 34 markers in
# a run whose router stopped early): 30 on M5, where a strap ended 0.25 um beyond its last via at the die
# edge, beside a port pin's wire, and 4 on M3, at the pad of a stack from the rails to a strap. A strap end
# with a marker is cut back to a via at least 0.2 um from it, and each stack with a marker on its M3 or M4
# pad is removed; the rail keeps its stacks on the other straps. Straps without a marker stay as they are.
proc supply_markers {file} {
  set markers {}
  set stream [open $file]
  set sources ""
  while {[gets $stream line] >= 0} {
    if {[regexp {srcs: (.*)} $line -> sources]} continue
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      if {[string match "*net:VDD*" $sources] || [string match "*net:VSS*" $sources]} {
        lappend markers [list $layer [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
      }
    }
  }
  close $stream
  return $markers
}
set markers [supply_markers $dir/5_2_route_drc.rpt]
set trimmed 0
set removed 0
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    set vias {}
    set straps {}
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        lappend vias $shape
      } elseif {[[$shape getTechLayer] getName] eq "M5"} {
        lappend straps $shape
      }
    }
    # stacks with a marker on their M3 or M4 pads: the centres of the shapes that touch a marker, then every via
    # and short M3 or M4 pad at one of those centres
    set margin [ord::microns_to_dbu 0.05]
    set centres {}
    foreach marker $markers {
      lassign $marker layer x0 y0 x1 y1
      if {$layer ni {M3 M4}} continue
      foreach shape $vias {
        if {[$shape xMax] + $margin < $x0 || [$shape xMin] - $margin > $x1 || [$shape yMax] + $margin < $y0 || [$shape yMin] - $margin > $y1} continue
        lappend centres [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      }
    }
    set doomed {}
    if {[llength $centres]} {
      foreach shape [$wire getWires] {
        if {![$shape isVia] && ([[$shape getTechLayer] getName] ni {M3 M4} || [$shape getDY] >= [ord::microns_to_dbu 0.1])} continue
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        foreach centre $centres {
          if {abs($x - [lindex $centre 0]) < [ord::microns_to_dbu 0.1] && abs($y - [lindex $centre 1]) < $margin} {
            dict set doomed $shape 1
          }
        }
      }
    }
    foreach shape [dict keys $doomed] {
      odb::dbSBox_destroy $shape
      incr removed
    }
    # M5 strap ends with a marker, cut back to a via at least 0.2 um from it, with the stacks between removed
    foreach strap $straps {
      set low [$strap yMin]
      set high [$strap yMax]
      foreach marker $markers {
        lassign $marker layer x0 y0 x1 y1
        if {$layer ne "M5" || $x1 < [$strap xMin] - [ord::microns_to_dbu 0.1] || $x0 > [$strap xMax] + [ord::microns_to_dbu 0.1]} continue
        if {$y1 < $low + [ord::microns_to_dbu 0.3] && $y0 > $low - [ord::microns_to_dbu 0.3]} {
          set low [expr {max($low, $y1 + [ord::microns_to_dbu 0.2])}]
        }
        if {$y0 > $high - [ord::microns_to_dbu 0.3] && $y1 < $high + [ord::microns_to_dbu 0.3]} {
          set high [expr {min($high, $y0 - [ord::microns_to_dbu 0.2])}]
        }
      }
      # vias on the strap: those outside the kept span go, with their stacks
      set first ""
      set last ""
      set cut {}
      foreach via $vias {
        if {[dict exists $doomed $via]} continue
        if {[$via xMin] < [$strap xMin] || [$via xMax] > [$strap xMax] || [$via yMin] < [$strap yMin] || [$via yMax] > [$strap yMax]} continue
        if {[$via yMin] < $low || [$via yMax] > $high} {
          lappend cut [expr {([$via yMin] + [$via yMax]) / 2}]
          continue
        }
        if {![regexp {^VIA45} [[expr {[$via getBlockVia] ne "NULL" ? [$via getBlockVia] : [$via getTechVia]}] getName]]} continue
        if {$first eq "" || [$via yMin] < $first} { set first [$via yMin] }
        if {$last eq "" || [$via yMax] > $last} { set last [$via yMax] }
      }
      if {[llength $cut]} {
        foreach shape [$wire getWires] {
          if {![$shape isVia] && ([[$shape getTechLayer] getName] ni {M3 M4} || [$shape getDY] >= [ord::microns_to_dbu 0.1])} continue
          if {[$shape xMin] < [$strap xMin] - [ord::microns_to_dbu 0.1] || [$shape xMax] > [$strap xMax] + [ord::microns_to_dbu 0.1]} continue
          if {[lsearch -exact $cut [expr {([$shape yMin] + [$shape yMax]) / 2}]] >= 0 || [dict exists $doomed $shape]} {
            if {![dict exists $doomed $shape]} {
              dict set doomed $shape 1
              odb::dbSBox_destroy $shape
              incr removed
            }
          }
        }
      }
      if {$first eq "" || ($first == [$strap yMin] && $last == [$strap yMax]) || (![llength $cut] && $low == [$strap yMin] && $high == [$strap yMax])} continue
      odb::dbSBox_create $wire [$strap getTechLayer] [$strap xMin] $first [$strap xMax] $last [$strap getWireShapeType]
      odb::dbSBox_destroy $strap
      incr trimmed
    }
  }
}
puts "report supply: [llength $markers] markers, $trimmed M5 straps cut back to their vias, $removed stack shapes removed"


# Useful skew for the output stage's clock gates. Their enables come from clu_rsp_ready through the output
# logic, and each gate's clock pin lies a buffer level ahead of its registers, 90 ps before the mean arrival
# from which the port budgets count: at global route the skid gates missed by up to 21 ps. At the top the
# same paths read another 45 ps to 60 ps worse, from the clock's variation between the top's registers and
# the engine. The registers behind these gates launch only into the output register (skid) or the cluster
# port (output), with 140 ps to 650 ps to spare. So each gate's clock pin gets buffers, one at a time, until
# its enable has the target slack at SS or its registers' launch slack would fall below the floor.
# global routing follows every change from here, and the masters before any change let new and resized cells
# be found afterwards
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set skew_buffers {}
proc gated_registers {net} {
  set registers {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set inst [get_cells -of_objects $pin]
    if {[string match BUF* [get_property [get_lib_cells -of_objects $inst] name]]} {
      set registers [concat $registers [gated_registers [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]]]
    } else {
      lappend registers $inst
    }
  }
  return $registers
}
proc launch_slack {registers} {
  set worst 1e9
  foreach register $registers {
    foreach pin [get_pins -of_objects $register -filter "direction==output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack ne ""} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}
foreach {pattern target floor} {u_release.u_skid_gate* 60 300 u_release.u_output_gate* 40 80} {
  foreach gate [get_cells $pattern -filter "ref_name==ICGx1_ASAP7_75t_R"] {
    set name [get_full_name $gate]
    set registers [gated_registers [get_nets -of_objects [get_pins $name/GCLK]]]
    set count 0
    while {$count < 8} {
      set enable [get_property [get_pins $name/ENA] slack_max]
      set launch [launch_slack $registers]
      if {$enable >= $target || $launch - 20 < $floor} {
        break
      }
      set buffer ${name}_skew$count
      regsub -all {[.]} $buffer {_} buffer
      # insert_buffer stops here in the detailed placer (signal 8), so the buffer is made in the database
      set icg [$block findInst $name]
      set clock_pin [$icg findITerm CLK]
      set clock_net [$clock_pin getNet]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $buffer]
      set net [odb::dbNet_create $block ${buffer}_net]
      $clock_pin disconnect
      $clock_pin connect $net
      [$inst findITerm A] connect $clock_net
      [$inst findITerm Y] connect $net
      $inst setLocation {*}[$icg getLocation]
      $inst setPlacementStatus PLACED
      lappend skew_buffers $buffer
      incr count
    }
    puts [format "report skew %s: %d buffers, enable slack %.1f ps, launch slack %.1f ps" $name $count \
      [get_property [get_pins $name/ENA] slack_max] [launch_slack $registers]]
  }
}
set setup_miss [expr {[sta::worst_slack -corner ss -max] < 0}]
if {!$setup_miss && !$hold_miss && ![llength $skew_buffers]} {
  puts "report eco: nothing to repair"
  file copy -force $dir/5_route.odb $dir/5_3_eco.odb
  exit
}

# Repair on the extracted parasitics. Buffer removal, pin swaps and gate cloning are left out,
# so that every change is a new or resized cell and only its nets need new wires.
if {$setup_miss} {
  repair_timing -setup -setup_margin 2 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 4 -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]

# only new and resized cells move in legalization
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the nets of the changed cells are routed again
set nets {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "report eco: [llength $changed] new or resized cells, [llength $nets] nets routed again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $dir/5_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
write_db $dir/5_3_eco.odb

extract 5_3_eco
report_eco "eco"
report_checks -path_delay max -corner ss -group_path_count 3 -digits 1
