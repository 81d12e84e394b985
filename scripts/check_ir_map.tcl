# usage: LEVEL=ila_engine|ila_top [IR_DIR=build/signoff/LEVEL/ir] [ENGINE_DB=...] [TOP_DB=...] [BAND=5] [SUPPLY=volts] openroad -no_init -exit scripts/check_ir_map.tcl
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "ila_engine"}]
set ir_dir [expr {[info exists ::env(IR_DIR)] ? $::env(IR_DIR) : "build/signoff/$level/ir"}]
set band [expr {[info exists ::env(BAND)] ? $::env(BAND) : 5.0}]

proc verdict {text} {
  puts "check-ir-map: $text"
  exit [expr {[string match "PASS*" $text] ? 0 : 1}]
}

proc need {file} {
  if {![file exists $file]} {
    verdict "FAIL missing file $file"
  }
}

# the level's own drop limit, in percent of the supply at peak power
set limits signoff/$level.limits.toml
need $limits
set file [open $limits]
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read $file] -> limit]} {
  verdict "FAIL no ir_drop_pct in $limits"
}
close $file

foreach net {VDD VSS} {
  need $ir_dir/$net.voltage.csv
}
set engine_db [expr {[info exists ::env(ENGINE_DB)] ? $::env(ENGINE_DB) : "build/ila_engine/6_final.odb"}]
set level_db [expr {$level eq "ila_engine" ? $engine_db : [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/ila_top/6_final.odb"}]}]
need $engine_db
need $level_db

proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

# pin edge of an sram master: the side its signal pins are nearest to
proc pin_edge {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set sums {W 0 E 0 S 0 N 0}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set distances [list W $x E [expr {$width - $x}] S $y N [expr {$height - $y}]]
        set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        dict incr sums $side
      }
    }
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sums] 0]
}

# a point or a side in engine coordinates, placed by an instance of the engine
proc place_point {orient box width height x y} {
  switch $orient {
    R0 { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
    MX { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $height - $y}]] }
    MY { return [list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $y}]] }
    R180 { return [list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $height - $y}]] }
    default { verdict "FAIL engine orientation $orient is not handled" }
  }
}

proc place_side {orient side} {
  set flip [dict get {R0 {} MX {S N N S} MY {W E E W} R180 {W E E W S N N S}} $orient]
  return [expr {[dict exists $flip $side] ? [dict get $flip $side] : $side}]
}

# srams in engine coordinates: name, box and pin edge after the instance's orientation
set engine [open_block $engine_db]
set dbu [$engine getDbUnitsPerMicron]
set srams {}
foreach inst [$engine getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set edge [place_side [$inst getOrient] [pin_edge $master]]
    lappend srams [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $edge]
  }
}
if {[llength $srams] == 0} {
  verdict "FAIL no sram in $engine_db"
}

# at the top every engine instance carries its own copy of each sram
set regions {}
if {$level eq "ila_engine"} {
  set regions $srams
  set die [$engine getDieArea]
} else {
  set top [open_block $level_db]
  set die [$top getDieArea]
  set engine_die [$engine getDieArea]
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] ne "ila_engine"} {
      continue
    }
    set orient [$inst getOrient]
    foreach sram $srams {
      lassign $sram name x0 y0 x1 y1 edge
      lassign [place_point $orient [$inst getBBox] [$engine_die dx] [$engine_die dy] $x0 $y0] ax ay
      lassign [place_point $orient [$inst getBBox] [$engine_die dx] [$engine_die dy] $x1 $y1] bx by
      lappend regions [list [$inst getName]/$name [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}] [place_side $orient $edge]]
    }
  }
}

# band of the given width outside each pin edge, along the macro, in um
set bands {}
foreach region $regions {
  lassign $region name x0 y0 x1 y1 edge
  foreach var {x0 y0 x1 y1} {
    set $var [expr {[set $var] / double($dbu)}]
  }
  switch $edge {
    W { set box [list [expr {$x0 - $band}] $y0 $x0 $y1] }
    E { set box [list $x1 $y0 [expr {$x1 + $band}] $y1] }
    S { set box [list $x0 [expr {$y0 - $band}] $x1 $y0] }
    N { set box [list $x0 $y1 $x1 [expr {$y1 + $band}]] }
  }
  lappend bands [list $name $edge {*}$box]
}

# voltages of instance pins; the file gives microns, or database units if they overrun the die.
# the supply is the highest voltage on VDD, where the sources sit, unless SUPPLY is given
set die_width [expr {[$die dx] / double($dbu)}]
set supply ""
foreach net {VDD VSS} {
  set file [open $ir_dir/$net.voltage.csv]
  set header [gets $file]
  set columns [split [string map {" " ""} $header] ,]
  foreach {key column} {instance Instance x Xlocation y Ylocation voltage Voltage} {
    set index [lsearch -exact $columns $column]
    if {$index < 0} {
      verdict "FAIL $ir_dir/$net.voltage.csv has no column '$column' in its header"
    }
    set at($key) $index
  }
  set rows {}
  set largest 0.0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set instance [lindex $fields $at(instance)]
    if {$instance eq ""} {
      continue
    }
    set x [lindex $fields $at(x)]
    set y [lindex $fields $at(y)]
    set voltage [lindex $fields $at(voltage)]
    if {![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $voltage]} {
      verdict "FAIL unparsed line in $ir_dir/$net.voltage.csv: $line"
    }
    set largest [expr {max($largest, $x)}]
    lappend rows $x $y $voltage
    if {$net eq "VDD" && ($supply eq "" || $voltage > $supply)} {
      set supply $voltage
    }
  }
  close $file
  if {[info exists ::env(SUPPLY)]} {
    set supply $::env(SUPPLY)
  }
  if {[llength $rows] == 0} {
    verdict "FAIL no instance pins in $ir_dir/$net.voltage.csv"
  }
  set scale [expr {$largest > 2 * $die_width ? 1.0 / $dbu : 1.0}]

  foreach entry $bands {
    lassign $entry name edge bx0 by0 bx1 by1
    set count 0
    set worst 0.0
    foreach {x y voltage} $rows {
      set x [expr {$x * $scale}]
      set y [expr {$y * $scale}]
      if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
        incr count
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        set worst [expr {max($worst, $drop)}]
      }
    }
    dict set result $name $net [list $count $worst]
  }
}

# table per sram and verdict
puts [format "%-36s %4s %8s %10s %8s %10s %8s" sram edge VDD_pins VDD_mV VSS_pins VSS_mV worst%]
set misses {}
foreach entry $bands {
  lassign $entry name edge
  lassign [dict get $result $name VDD] vdd_count vdd_drop
  lassign [dict get $result $name VSS] vss_count vss_drop
  set worst [expr {100.0 * max($vdd_drop, $vss_drop) / $supply}]
  puts [format "%-36s %4s %8d %10.3f %8d %10.3f %7.3f%%" $name $edge $vdd_count [expr {1000 * $vdd_drop}] $vss_count [expr {1000 * $vss_drop}] $worst]
  if {$vdd_count == 0 || $vss_count == 0} {
    lappend misses "$name has no instance pins within $band um of its pin edge"
  } elseif {$worst > $limit} {
    lappend misses [format "%s %.3f%%" $name $worst]
  }
}
if {[llength $misses] > 0} {
  verdict "FAIL drop at the sram pin edges above $limit% of $supply V or not measured: [join [lrange $misses 0 7] {, }] ($ir_dir)"
}
verdict "PASS drop of both rails within $band um of every sram pin edge at most $limit% of $supply V ($ir_dir)"
