# usage: LEVEL=ila_engine|ila_top [IR_DIR=build/signoff/LEVEL/ir] [ENGINE_IR_DIR=build/signoff/ila_engine/ir] [ENGINE_DB=...] [TOP_DB=...] [BAND=5] [SUPPLY=volts] openroad -no_init -exit scripts/check_ir_map.tcl
# At the engine, the drop is read from the engine's own sign-off IR run. At the top, whose IR run has no
# instance pins inside the engines, each SRAM copy's drop is the engine's own drop at that SRAM's pin edge
# plus the top's drop at that engine instance's supply pin, on each rail.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "ila_engine"}]
set ir_dir [expr {[info exists ::env(IR_DIR)] ? $::env(IR_DIR) : "build/signoff/$level/ir"}]
set band [expr {[info exists ::env(BAND)] ? $::env(BAND) : 5.0}]
set engine_ir_dir [expr {[info exists ::env(ENGINE_IR_DIR)] ? $::env(ENGINE_IR_DIR) : "build/signoff/ila_engine/ir"}]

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
  if {$level ne "ila_engine"} {
    need $engine_ir_dir/$net.voltage.csv
  }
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

# voltages of instance pins of one rail: a flat list of instance, x, y and voltage. The file gives microns,
# or database units if they overrun the die.
proc read_rail {file die_width dbu} {
  need $file
  set channel [open $file]
  set columns [split [string map {" " ""} [gets $channel]] ,]
  foreach {key column} {instance Instance x Xlocation y Ylocation voltage Voltage} {
    set index [lsearch -exact $columns $column]
    if {$index < 0} {
      verdict "FAIL $file has no column '$column' in its header"
    }
    set at($key) $index
  }
  set rows {}
  set largest 0.0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set instance [lindex $fields $at(instance)]
    if {$instance eq ""} {
      continue
    }
    set x [lindex $fields $at(x)]
    set y [lindex $fields $at(y)]
    set voltage [lindex $fields $at(voltage)]
    if {![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $voltage]} {
      verdict "FAIL unparsed line in $file: $line"
    }
    set largest [expr {max($largest, $x)}]
    lappend rows $instance $x $y $voltage
  }
  close $channel
  if {[llength $rows] == 0} {
    verdict "FAIL no instance pins in $file"
  }
  if {$largest > 2 * $die_width} {
    set scaled {}
    foreach {instance x y voltage} $rows {
      lappend scaled $instance [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $voltage
    }
    set rows $scaled
  }
  return $rows
}

# the supply is the highest voltage on VDD, where the sources sit, unless SUPPLY is given
proc supply_of {vdd_rows} {
  if {[info exists ::env(SUPPLY)]} {
    return $::env(SUPPLY)
  }
  set supply ""
  foreach {instance x y voltage} $vdd_rows {
    if {$supply eq "" || $voltage > $supply} {
      set supply $voltage
    }
  }
  return $supply
}

# bands of the given width outside each sram's pin edge, along the macro, in um
proc bands_of {regions dbu band} {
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
  return $bands
}

# worst drop and pin count of each rail in each band: name -> net -> {count drop}
proc measure {bands rails supply} {
  set result {}
  foreach net {VDD VSS} {
    foreach entry $bands {
      lassign $entry name edge bx0 by0 bx1 by1
      set count 0
      set worst 0.0
      foreach {instance x y voltage} [dict get $rails $net] {
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
          incr count
          set worst [expr {max($worst, $net eq "VDD" ? $supply - $voltage : $voltage)}]
        }
      }
      dict set result $name $net [list $count $worst]
    }
  }
  return $result
}

# the engine's own drop at each sram's pin edge, in engine coordinates
set engine_die [$engine getDieArea]
set engine_dir [expr {$level eq "ila_engine" ? $ir_dir : $engine_ir_dir}]
set engine_rails {}
foreach net {VDD VSS} {
  dict set engine_rails $net [read_rail $engine_dir/$net.voltage.csv [expr {[$engine_die dx] / double($dbu)}] $dbu]
}
set engine_supply [supply_of [dict get $engine_rails VDD]]
set bands [bands_of $srams $dbu $band]
set engine_result [measure $bands $engine_rails $engine_supply]

if {$level eq "ila_engine"} {
  set supply $engine_supply
  set result $engine_result
} else {
  # at the top, every engine instance carries its own copy of each sram, and adds the top's drop at its pins
  set top [open_block $level_db]
  set top_die [$top getDieArea]
  set rails {}
  foreach net {VDD VSS} {
    dict set rails $net [read_rail $ir_dir/$net.voltage.csv [expr {[$top_die dx] / double($dbu)}] $dbu]
  }
  set supply [supply_of [dict get $rails VDD]]
  # Sign-off's IR run puts each engine's current at one node of the engine instance. grid_ir.tcl's pin model
  # draws it along the engine's M5 pin straps instead, through sinks that sink_engines.txt names, and the top's
  # drop at an engine is then the worst of its sinks on each rail.
  set owners [dict create]
  set model "one node of each engine instance"
  if {[file exists $ir_dir/sink_engines.txt]} {
    set model "the engine's M5 pin sinks (sink_engines.txt)"
    set channel [open $ir_dir/sink_engines.txt]
    while {[gets $channel line] >= 0} {
      if {[llength $line] != 3} {
        verdict "FAIL unparsed line in $ir_dir/sink_engines.txt: $line"
      }
      lassign $line sink engine net
      dict set owners $sink [list $engine $net]
    }
    close $channel
    if {[dict size $owners] == 0} {
      verdict "FAIL no sinks in $ir_dir/sink_engines.txt"
    }
  }
  puts "top's drop at each engine taken at $model"
  set result {}
  set bands_top {}
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] ne "ila_engine"} {
      continue
    }
    set inst_name [$inst getName]
    foreach net {VDD VSS} {
      set count 0
      set worst 0.0
      foreach {instance x y voltage} [dict get $rails $net] {
        set instance [string map {\\ {}} $instance]
        if {[dict size $owners] ? [dict exists $owners $instance] && [dict get $owners $instance] eq [list $inst_name $net]
            : $instance eq $inst_name} {
          incr count
          set worst [expr {max($worst, $net eq "VDD" ? $supply - $voltage : $voltage)}]
        }
      }
      set at_pin($net) [list $count $worst]
    }
    foreach entry $bands {
      lassign $entry name edge
      foreach net {VDD VSS} {
        lassign [dict get $engine_result $name $net] count drop
        lassign $at_pin($net) pin_count pin_drop
        # a copy is measured only where both the engine's band and the top's pin have a value
        dict set result $inst_name/$name $net [list [expr {min($count, $pin_count)}] [expr {$drop + $pin_drop}]]
      }
      lappend bands_top [list $inst_name/$name [place_side [$inst getOrient] $edge]]
    }
  }
  if {[llength $bands_top] == 0} {
    verdict "FAIL no ila_engine instance in $level_db"
  }
  set bands $bands_top
  puts "drop of each copy = the engine's own drop at the sram's pin edge ($engine_ir_dir) + the top's drop at the engine's supply pin ($ir_dir)"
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
    lappend misses "$name has no instance pins within $band um of its pin edge[expr {$level eq "ila_engine" ? "" : ", or its engine no row in the top's run"}]"
  } elseif {$worst > $limit} {
    lappend misses [format "%s %.3f%%" $name $worst]
  }
}
if {[llength $misses] > 0} {
  verdict "FAIL drop at the sram pin edges above $limit% of $supply V or not measured: [join [lrange $misses 0 7] {, }] ($ir_dir)"
}
verdict "PASS drop of both rails within $band um of every sram pin edge at most $limit% of $supply V ($ir_dir)"
