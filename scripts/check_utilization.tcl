# usage: [ENGINE_DB=...] [TOP_DB=...] openroad -no_init -exit scripts/check_utilization.tcl
# band around the routed target
set target 53.0
set low 52.5
set high 53.5
set width_step 0.432
set row 0.27

proc verdict {text} {
  puts "check-utilization: $text"
  exit [expr {[string match "PASS*" $text] ? 0 : 1}]
}

proc latest {files} {
  foreach file $files {
    if {[file exists $file]} {
      return $file
    }
  }
  return [lindex $files end]
}

proc open_block {file} {
  if {![file exists $file]} {
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc um2 {block box} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# standard cells with taps, without fill and decap (CORE SPACER); macros apart
proc areas {block} {
  set cells 0.0
  set macros 0.0
  set taps 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] ** 2}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
      if {[$master getType] eq "CORE_WELLTAP"} {
        set taps [expr {$taps + $area}]
      }
    }
  }
  return [list $cells $macros $taps]
}

set engine_db [expr {[info exists ::env(ENGINE_DB)] ? $::env(ENGINE_DB) : [latest {build/ila_engine/6_final.odb build/ila_engine/3_place.odb}]}]
set top_db [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : [latest {build/ila_top/6_final.odb build/ila_top/3_place.odb}]}]

set misses {}
set rows_out {}

# engine: cells and srams over the core
set block [open_block $engine_db]
if {$block eq ""} {
  lappend misses "missing file $engine_db"
} else {
  set dbu [$block getDbUnitsPerMicron]
  lassign [areas $block] engine_cells engine_srams engine_taps
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_width [expr {double([$core dx]) / $dbu}]
  set core_height [expr {double([$core dy]) / $dbu}]
  set engine_margin [expr {double([$die dy] - [$core dy]) / $dbu}]
  set engine_core [um2 $block $core]
  set engine_used [expr {$engine_cells + $engine_srams}]
  set engine_utilization [expr {100.0 * $engine_used / $engine_core}]

  # outline at the target, first with the width kept, then with the height kept
  set need [expr {$engine_used / ($target / 100.0)}]
  set rows [expr {int(ceil($need / $core_width / $row - 1e-9))}]
  set steps [expr {int(ceil($need / $core_height / $width_step - 1e-9))}]
  set engine_outline [format "%.3f x %.3f um (core %d rows) or %.3f x %.3f um (%d steps)" \
    [expr {[$die dx] / double($dbu)}] [expr {$rows * $row + $engine_margin}] $rows \
    [expr {$steps * $width_step}] [expr {[$die dy] / double($dbu)}] $steps]
  lappend rows_out [format "%-10s %12.1f %10.1f %12.1f %12.1f %7.1f%%  %s" ila_engine $engine_cells $engine_taps $engine_srams $engine_core $engine_utilization $engine_outline]
  if {$engine_utilization < $low || $engine_utilization > $high} {
    lappend misses [format "ila_engine %.1f%%" $engine_utilization]
  }
}

# top: the spine's cells over the spine, the band between the engine rows across the die
set block [open_block $top_db]
if {$block eq ""} {
  lappend misses "missing file $top_db"
} else {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set south_top ""
  set north_bottom ""
  set engine_y {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend engine_y [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }
  }
  if {[llength $engine_y] != 16} {
    verdict "FAIL expected 8 engines in $top_db, found [expr {[llength $engine_y] / 2}]"
  }
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach y $engine_y {
    if {$y <= $middle && ($south_top eq "" || $y > $south_top)} {
      set south_top $y
    }
    if {$y >= $middle && ($north_bottom eq "" || $y < $north_bottom)} {
      set north_bottom $y
    }
  }
  # standard cells whose origin lies in the spine, so the cluster ports' buffers and hold cells in the edge rows
  # along the die's north and south edges count in neither term
  set spine_cells 0.0
  set spine_taps 0.0
  set edge_cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set y [lindex [$inst getLocation] 1]
    if {$y >= $south_top && $y < $north_bottom} {
      set spine_cells [expr {$spine_cells + $area}]
      if {[$master getType] eq "CORE_WELLTAP"} {
        set spine_taps [expr {$spine_taps + $area}]
      }
    } else {
      set edge_cells [expr {$edge_cells + $area}]
    }
  }

  set spine_width [expr {double([$die dx]) / $dbu}]
  set spine_height [expr {double($north_bottom - $south_top) / $dbu}]
  set spine_area [expr {$spine_width * $spine_height}]
  if {$spine_area <= 0} {
    verdict "FAIL no spine between the engine rows in $top_db"
  }
  set top_utilization [expr {100.0 * $spine_cells / $spine_area}]
  set spine_rows [expr {int(ceil($spine_cells / ($target / 100.0) / $spine_width / $row - 1e-9))}]
  set die_height [expr {double([$die dy]) / $dbu - $spine_height + $spine_rows * $row}]
  set top_outline [format "spine %.3f x %.3f um (%d rows), die %.3f x %.3f um" $spine_width [expr {$spine_rows * $row}] $spine_rows $spine_width $die_height]
  lappend rows_out [format "%-10s %12.1f %10.1f %12s %12.1f %7.1f%%  %s" ila_top $spine_cells $spine_taps - $spine_area $top_utilization $top_outline]
  lappend rows_out [format "%-10s %12.1f  (standard cells outside the spine, not counted)" ila_top $edge_cells]
  if {$top_utilization < $low || $top_utilization > $high} {
    lappend misses [format "ila_top %.1f%%" $top_utilization]
  }
}

puts [format "%-10s %12s %10s %12s %12s %8s  %s" level cells_um2 taps_um2 macros_um2 region_um2 util "outline at $target%"]
foreach row $rows_out {
  puts $row
}
if {![string match "*6_final.odb" $engine_db] || ![string match "*6_final.odb" $top_db]} {
  puts "note: a database other than 6_final.odb lacks the cells of the stages after it (the tree, hold buffers and repair before routing, the ECO stage's after it)"
}

set inputs "$engine_db, $top_db"
if {[llength $misses] > 0} {
  verdict "FAIL utilization outside $low% to $high% or no input: [join $misses {, }] ($inputs)"
}
verdict [format "PASS engine %.1f%%, spine %.1f%%, both within %.1f%% to %.1f%% (%s)" $engine_utilization $top_utilization $low $high $inputs]
