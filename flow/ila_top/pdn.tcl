source flow/ila_top/libraries.tcl
source flow/ila_top/grid_plan.tcl
read_db $::env(INPUT)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# outline, spine and engines
# offsets of add_pdn_stripe count from the core's corner to the centre of a pair's first strap
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set spine_bottom $die_height
set spine_top 0
set engine_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] ni $engine_masters} { lappend engine_masters [$master getName] }
  set box [$inst getBBox]
  if {[$box yMax] < [$die yMax] / 2} {
    set spine_bottom [expr {min($spine_bottom, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set spine_top [expr {max($spine_top, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set engine_height [ord::dbu_to_microns [[[ord::get_db] findMaster [lindex $engine_masters 0]] getHeight]]
set edge_band [expr {$spine_bottom - $engine_height}]

# pin keep-out
# the first and last 8 um of the spine hold the east and west pins, the pass-through stages and their fan-out,
# so no M5 or M6 strap of the spine stands there. The router had left 2,711 violations within 10 um of the
# west edge where the grid's V2 to V4 stacks lay under the pins and in their fan-out. Temporary blockages
# keep pdngen out, and the cells there draw from the M1 and M2 rails.
set keepout $grid_keepout
set blockages {}
foreach x [list 0 [expr {$die_width - $keepout}]] {
  foreach layer {M5 M6} {
    lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [ord::microns_to_dbu $x] [ord::microns_to_dbu $spine_bottom] [ord::microns_to_dbu [expr {$x + $keepout}]] [ord::microns_to_dbu $spine_top]]
  }
}

# rails
# doc/power_grid.rst derives the widths and pitches below from the engines' and the spine's peak current
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# m5 and m7
# a VSS and VDD pair every 5.4 um on both layers, on the same centres (grid_plan.tcl)
lassign [grid_pairs $die_width] pairs pair_offset
add_pdn_stripe -grid top -layer M5 -width $grid_m5_width -spacing [expr {$grid_pair_span - $grid_m5_width}] \
  -pitch $grid_pair_pitch -offset $pair_offset
add_pdn_stripe -grid top -layer M7 -width $grid_m7_width -spacing [expr {$grid_pair_span - $grid_m7_width}] \
  -pitch $grid_pair_pitch -offset $pair_offset

# m8
# VSS and VDD alternate every 3 um at 2 um, the widest strap, with the 1 um spacing that the rules then ask
set m8_pitch 6.0
set m8_offset 1.5
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch $m8_pitch -offset $m8_offset

# m6
# Over the engines a pair every 10.8 um feeds every M5 pin of the engine below and leaves 93% of the tracks
# free. Each band along the north and south die edges gets a pair of its own. In the spine every M8 strap has
# an M6 strap of its own net straight below it, so the spine's current rises from M5 to M8 through stacked
# vias.
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
foreach engine_bottom [list $edge_band $spine_top] {
  set first [expr {$engine_bottom + $m6_pitch / 2}]
  set count [expr {int(($engine_height - $m6_pitch / 2 - 2 * $m6_width - $m6_spacing) / $m6_pitch) + 1}]
  add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
    -offset [expr {$first - $core_y}] -number_of_straps $count
}
foreach band_centre [list [expr {$edge_band / 2}] [expr {$die_height - $edge_band / 2}]] {
  add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
    -offset [expr {$band_centre - $m6_width / 2 - $m6_spacing / 2 - $core_y}] -number_of_straps 1
}
set spine_straps {}
foreach net {VSS VDD} centre [list [expr {$core_y + $m8_offset}] [expr {$core_y + $m8_offset + $m8_pitch / 2}]] {
  set first [expr {$centre + $m8_pitch * ceil(($spine_bottom + 0.2 - $centre) / $m8_pitch)}]
  set count [expr {int(($spine_top - 0.2 - $first) / $m8_pitch) + 1}]
  add_pdn_stripe -grid top -layer M6 -width 0.16 -pitch $m8_pitch -offset [expr {$first - $core_y}] \
    -number_of_straps $count -nets $net
  dict set spine_straps $net [list $first [expr {$first + ($count - 1) * $m8_pitch}]]
}
# A net whose outermost strap lies more than 3 um inside the spine gets one more, 0.4 um inside the edge,
# so the M5 straps of the spine's outer rows are fed from both ends. Where the other net's strap stands
# there, the extra strap goes 0.4 um inside that strap.
foreach net {VSS VDD} other {VDD VSS} {
  lassign [dict get $spine_straps $net] first last
  lassign [dict get $spine_straps $other] other_first other_last
  foreach {gap y other_y step} [list [expr {$first - $spine_bottom}] [expr {$spine_bottom + 0.4}] $other_first 0.4 \
      [expr {$spine_top - $last}] [expr {$spine_top - 0.4}] $other_last -0.4] {
    if {$gap <= 3.0} continue
    if {abs($y - $other_y) < 0.4} {
      set y [expr {$other_y + $step}]
    }
    add_pdn_stripe -grid top -layer M6 -width 0.16 -pitch $m8_pitch -offset [expr {$y - $core_y}] \
      -number_of_straps 1 -nets $net
  }
}

# m9 and bumps
# VDD and VSS alternate every 2.5 um at 1.5 um, centred on the bump columns, so each 16 um pad lies over
# three straps of either net
set pad 16.0
set bump_pitch 50.0
set columns [expr {int(($die_width - $pad) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $pad) / $bump_pitch) + 1}]
set bump_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set m9_pitch 5.0
add_pdn_stripe -grid top -layer M9 -width 1.5 -spacing 1.0 -pitch $m9_pitch \
  -offset [expr {fmod($bump_x - $m9_pitch / 4, $m9_pitch)}] -starts_with POWER

# vias
# the cut pitches keep the V6 and V7 arrays at the deck's spacing and the V8 arrays within the stream's rules
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# engines
# each engine's supply pins are its M5 straps, joined to every M6 strap that crosses it
define_pdn_grid -name engines -macro -cells $engine_masters -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M5 M6}

pdngen
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUTPUT)

# feed points
# a bump lands on M9: every M9 strap of its rail under the 16 um pad is fed along its length under the pad,
# a point every strap width
proc rail_shapes {net layer} {
  set shapes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
        lappend shapes [list [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]] \
          [ord::dbu_to_microns [$shape xMax]] [ord::dbu_to_microns [$shape yMax]]]
      }
    }
  }
  return $shapes
}
set points {VDD {} VSS {}}
set half [expr {$pad / 2}]
foreach net {VDD VSS} {
  set straps [rail_shapes $net M9]
  for {set row [expr {$net eq "VDD" ? 0 : 1}]} {$row < $rows} {incr row 2} {
    set y [expr {$bump_y + $row * $bump_pitch}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$bump_x + $column * $bump_pitch}]
      set found 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x0 < $x - $half || $x1 > $x + $half || $y0 > $y - $half || $y1 < $y + $half} continue
        set width [expr {$x1 - $x0}]
        for {set along [expr {$y - $half + $width / 2}]} {$along <= $y + $half - $width / 2 + 1e-6} {set along [expr {$along + $width}]} {
          dict lappend points $net [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] $along]
        }
        incr found
      }
      if {$found == 0} {
        error "bump at $x $y lies over no $net strap on M9"
      }
    }
  }
}
set file [open $::env(SOURCES) w]
puts $file "# generated by flow/ila_top/pdn.tcl (make top-pdn) from the bump array and the M9 straps under each pad"
puts $file "\[power\]"
dict for {net list} $points {
  puts $file "sources.$net = \[\n  [join $list ",\n  "],\n\]"
}
close $file
puts "bumps: $columns columns, $rows rows, [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS feed points"
