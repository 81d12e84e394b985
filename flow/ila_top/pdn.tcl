source flow/ila_top/libraries.tcl
read_db $::env(INPUT)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# the m6 pairs start inside the south band, and the north band, which their pitch misses, gets a pair of its own
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.744
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset [expr {$die_height - 1.416}] -number_of_straps 1

add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7

# bump straps
# offsets count from the core's corner to a strap's centre, and the core starts one row above the die
# bump rows alternate between the rails, so each row's m8 straps carry its own rail
set core_y [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set pad 16.0
set bump_pitch 50.0
set columns [expr {int(($die_width - $pad) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $pad) / $bump_pitch) + 1}]
set bump_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
foreach net {VDD VSS} first [list $bump_y [expr {$bump_y + $bump_pitch}]] {
  foreach shift {-5.6 0 5.6} {
    add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch [expr {2 * $bump_pitch}] \
      -offset [expr {$first + $shift - $core_y}] -nets $net
  }
}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.2 -pitch $bump_pitch -starts_with POWER \
  -offset [expr {$bump_x - 2.4}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.2 -pitch $bump_pitch -starts_with POWER \
  -offset 1.2 -number_of_straps 1
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.2 -pitch $bump_pitch -starts_with POWER \
  -offset [expr {$die_width - 6.4}] -number_of_straps 1

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# engines
# each engine's supply pins are its m5 straps, joined to the m6 straps that cross it
set engine_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $engine_masters} { lappend engine_masters $master }
}
define_pdn_grid -name engines -macro -cells $engine_masters -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUTPUT)

# feed points
# every bump feeds its own rail's m9 and m8 straps wherever they pass under its 16 um pad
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
proc under_pad {shapes x y} {
  set found {}
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    if {$x1 - $x0 < $y1 - $y0} {
      set across [expr {abs(($x0 + $x1) / 2 - $x)}]
      set along [expr {$y0 < $y + 8 && $y1 > $y - 8}]
    } else {
      set across [expr {abs(($y0 + $y1) / 2 - $y)}]
      set along [expr {$x0 < $x + 8 && $x1 > $x - 8}]
    }
    if {$across < 8 && $along} {
      lappend found $shape
    }
  }
  return $found
}
set points {VDD {} VSS {}}
for {set row 0} {$row < $rows} {incr row} {
  set net [expr {$row % 2 ? "VSS" : "VDD"}]
  set y [expr {$bump_y + $row * $bump_pitch}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$bump_x + $column * $bump_pitch}]
    set m8 [under_pad [rail_shapes $net M8] $x $y]
    set m9 [under_pad [rail_shapes $net M9] $x $y]
    if {![llength $m8] || ![llength $m9]} {
      error "bump at $x $y reaches no $net strap on M8 or M9"
    }
    foreach strap $m8 {
      set strap_y [expr {([lindex $strap 1] + [lindex $strap 3]) / 2}]
      dict lappend points $net [format {["M8", %.3f, %.3f]} $x $strap_y]
      foreach column_strap $m9 {
        dict lappend points $net [format {["M9", %.3f, %.3f]} [expr {([lindex $column_strap 0] + [lindex $column_strap 2]) / 2}] $strap_y]
      }
    }
  }
}
set file [open $::env(SOURCES) w]
puts $file "# generated by flow/ila_top/pdn.tcl (make top-pdn) from the bump array and the straps under each pad"
puts $file "\[power\]"
dict for {net list} $points {
  puts $file "sources.$net = \[\n  [join $list ",\n  "],\n\]"
}
close $file
puts "bumps: $columns columns, $rows rows"
