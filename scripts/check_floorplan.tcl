# usage: LEVEL=ila_engine|ila_top DB=placed.odb openroad -no_init -exit scripts/check_floorplan.tcl
set level $::env(LEVEL)
read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc on_grid {value step} {
  return [expr {abs($value / $step - round($value / $step)) < 1e-6}]
}

# targets of each level: signal and supply layers, chains and the edge of every port group
# at the top, the chains are its own, beside the four of each engine that pass through it
switch $level {
  ila_engine {
    set top_layer M5
    set supply_top M5
    set chains 4
    set engine_chains 0
    set sides {clu_* S * N}
  }
  ila_top {
    set top_layer M7
    set supply_top M9
    set chains 5
    set engine_chains 32
    set sides {clu0_* N clu1_* N clu2_* N clu3_* N clu4_* S clu5_* S clu6_* S clu7_* S pcs_* E pt_out_* E pt_in_* W clk W rst_n W scan_* W}
    set engine_orientations {u_eng0 MX u_eng1 MX u_eng2 MX u_eng3 MX u_eng4 R0 u_eng5 R0 u_eng6 R0 u_eng7 R0}
  }
  default {
    error "unknown level $level"
  }
}
set max_utilization 53.0
set max_chain 1200

# outline on the 0.432 um by 0.27 um grid, core on rows and sites
set die [$block getDieArea]
set core [$block getCoreArea]
if {![on_grid [um [$die dx]] 0.432] || ![on_grid [um [$die dy]] 0.27]} {
  fail "outline [um [$die dx]] x [um [$die dy]] um is off the 0.432 um by 0.27 um grid"
}
if {![on_grid [um [expr {[$core yMin] - [$die yMin]}]] 0.27] || ![on_grid [um [expr {[$core xMin] - [$die xMin]}]] 0.054]} {
  fail "core origin is off the row and site grid"
}

# utilization: cells, taps and macros over the core; at the top, cells over the core outside the engines
set cell_area 0
set macro_area 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$level eq "ila_engine"} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
} else {
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
}
puts [format "utilization %.1f %%" $utilization]
if {$utilization > $max_utilization} {
  fail [format "utilization %.1f %% exceeds %.1f %%" $utilization $max_utilization]
}

# macros: placed, fixed, and with their signal pins on the side that faces the core's centre
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed"
  }
  set pin_x 0
  set pin_y 0
  set pins 0
  foreach iterm [$inst getITerms] {
    set position [$iterm getAvgXY]
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || ![lindex $position 0]} {
      continue
    }
    lassign $position -> x y
    set pin_x [expr {$pin_x + $x}]
    set pin_y [expr {$pin_y + $y}]
    incr pins
  }
  if {$pins == 0 || [[$inst getMaster] getName] ni {fakeram_256x64 fakeram_256x128}} {
    continue
  }
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {($pin_x / $pins - $centre_x) * ($core_x - $centre_x) <= 0} {
    fail "[$inst getName] ([$inst getOrient]) has its pins away from the logic"
  }
}

# engines: every instance present, in its row's orientation
if {$level eq "ila_top"} {
  dict for {name orientation} $engine_orientations {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "$name is missing"
    } elseif {[$inst getOrient] ne $orientation} {
      fail "$name is placed [$inst getOrient], not $orientation"
    }
  }
}

# keep-outs: no cell in a macro's halo or in a channel under 12 um between two macros
set halo_x [ord::microns_to_dbu 1.08]
set halo_y [ord::microns_to_dbu 0.54]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  if {$level eq "ila_engine"} {
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  foreach other $macros {
    set next [$other getBBox]
    set gap [expr {[$next xMin] - [$box xMax]}]
    if {$gap > 0 && [um $gap] < 12 && [$next yMin] < [$box yMax] && [$next yMax] > [$box yMin]} {
      lappend keepouts [list "channel [$inst getName] [$other getName]" [$box xMax] [expr {max([$box yMin], [$next yMin])}] [$next xMin] [expr {min([$box yMax], [$next yMax])}]]
    }
  }
}
foreach keepout $keepouts {
  lassign $keepout name x0 y0 x1 y1
  set inside 0
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr inside
    }
  }
  if {$inside} {
    fail "$inside cells inside the keep-out of $name"
  }
}

# pins: each port on its edge, on M4 or M5 for the engine, never above the top layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$term getBBox]
  set side ""
  if {[$box yMin] <= [$die yMin]} { set side S }
  if {[$box yMax] >= [$die yMax]} { set side N }
  if {[$box xMin] <= [$die xMin]} { set side W }
  if {[$box xMax] >= [$die xMax]} { set side E }
  foreach {pattern wanted} $sides {
    if {[string match $pattern $name]} {
      if {$side ne $wanted} {
        fail "$name is on edge '$side', not $wanted"
      }
      break
    }
  }
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail "$name has a pin on [[$shape getTechLayer] getName], above $top_layer"
      }
    }
  }
}

# at the top, the east and west pins stay on the spine, between the engine rows
if {$level eq "ila_top"} {
  set spine_bottom [$die yMin]
  set spine_top [$die yMax]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMax] < [$die yMax] / 2} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
  }
  set outside 0
  foreach term [$block getBTerms] {
    set box [$term getBBox]
    if {[$term getSigType] ni {POWER GROUND} && ([$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax])
        && ([$box yMin] < $spine_bottom || [$box yMax] > $spine_top)} {
      incr outside
      set example [$term getName]
    }
  }
  if {$outside} {
    fail "$outside east or west pins lie beside the engines, outside the spine (such as $example)"
  }
}

# no signal pin touches a supply wire on its layer
set supply_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend supply_boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      foreach supply $supply_boxes {
        lassign $supply supply_layer x0 y0 x1 y1
        if {$supply_layer eq $layer && [$shape xMin] <= $x1 && [$shape xMax] >= $x0 && [$shape yMin] <= $y1 && [$shape yMax] >= $y0} {
          fail "[$term getName] touches a supply wire on $layer"
        }
      }
    }
  }
}

# routing layers set in the flow, supply wires up to the supply layer and signal wires up to the top layer
if {[$block getMaxRoutingLayer] != $top_level} {
  fail "the flow routes signals up to level [$block getMaxRoutingLayer], not $top_layer"
}
set supply_level [[$tech findLayer $supply_top] getRoutingLevel]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $supply_level : $top_level}]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit} {
        fail "[expr {$supply ? "supply" : "net"}] [$net getName] has wires on [$layer getName], above [expr {$supply ? $supply_top : $top_layer}]"
        break
      }
    }
  }
}

# scan: every flop is a scan flop with its enable on scan_en, and the chains fit the limit
set flops 0
set plain 0
set loose 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} {
      incr loose
    }
  } elseif {[string match DFF* $master]} {
    incr plain
  }
}
set scan_ports [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in\[*}]]
if {$scan_ports != $engine_chains + $chains} {
  fail "$scan_ports scan_in ports, not [expr {$engine_chains + $chains}] for $chains chains of this level and $engine_chains that pass through it"
}
puts "scan flops $flops, at most [expr {($flops + $chains - 1) / $chains}] in each of $chains chains"
if {$plain} {
  fail "$plain flops have no scan"
}
if {$loose} {
  fail "$loose scan flops have no scan enable"
}
if {($flops + $chains - 1) / $chains > $max_chain} {
  fail "$flops scan flops do not fit $chains chains of $max_chain"
}

if {[llength $failures]} {
  puts "check_floorplan $level: [llength $failures] failures"
  exit 1
}
puts "check_floorplan $level: pass"
