# usage: DB=placed.odb SOURCES=signoff/ila_top.sources.toml OUT=dir [SCALE=1.25] [ENGINE_MODEL=pins|node]
#   [LIMIT_PCT=2.0] openroad -no_init -exit scripts/grid_ir.tcl
# static drop of the top's grid on VDD and VSS, fed at the bumps' feed points
set out $::env(OUT)
set scale [expr {[info exists ::env(SCALE)] ? $::env(SCALE) : 1.25}]
set engine_model [expr {[info exists ::env(ENGINE_MODEL)] ? $::env(ENGINE_MODEL) : "pins"}]
set limit_pct [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 2.0}]
set volts 0.7
file mkdir $out

# power at TT: each engine's and the top cells' own, from the sign-off runs (ENGINE_MW, TOP_MW), else the
# figures of the placed top's estimate
set engine_watts [expr {$scale * ([info exists ::env(ENGINE_MW)] ? $::env(ENGINE_MW) : 9.164) * 1e-3}]
set top_watts [expr {$scale * ([info exists ::env(TOP_MW)] ? $::env(TOP_MW) : 28.388) * 1e-3}]
if {$engine_model ni {pins node}} {
  error "ENGINE_MODEL is $engine_model, not pins or node"
}

read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet resistance in ohm a square and cut resistance in ohm a cut: M1 to M7 and the vias from the platform's
# set_layer_rc at minimum width, M8 and M9 taken at M7's value
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.380 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# feed points
# each point of the sources file stands for the cuts of a pad on the strap below it: a square of the strap's width
set file [open $::env(SOURCES)]
set text [read $file]
close $file
set sources {}
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} {
    error "$::env(SOURCES) has no sources.$net"
  }
  set points [regexp -all -inline {\["(M\d)", ([-0-9.]+), ([-0-9.]+)\]} $body]
  if {[llength $points] == 0} {
    error "sources.$net lists no points"
  }
  dict set sources $net {}
  foreach {-> layer x y} $points {
    dict lappend sources $net [list $layer $x $y]
  }
}

proc strap_under {net layer x y} {
  set px [ord::microns_to_dbu $x]
  set py [ord::microns_to_dbu $y]
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
      if {$px >= [$shape xMin] && $px <= [$shape xMax] && $py >= [$shape yMin] && $py <= [$shape yMax]} {
        return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return {}
}

set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend engines $inst }
}
if {[llength $engines] != 8} {
  error "found [llength $engines] engines, not 8"
}

# engine current
# OpenROAD joins a macro's supply pin to one node, which it ties to the middle of each of the pin's shapes, so
# an engine's power set on the instance enters the grid at the middle of its 13 M5 straps of each rail (node).
# In the pins model, the engine's current is instead drawn by sink cells along every one of its M5 straps,
# one every 2.7 um, and the engine itself draws nothing. In both models, probe cells without power on every
# strap where the top's M6 straps cross it report the grid's voltage at the engine's pins.
if {![info exists ::env(GRID_IR_SOLVE)]} {
set sink_lib [odb::dbLib_create [ord::get_db] grid_ir_sinks $tech "/"]
set m5 [$tech findLayer M5]
set size [ord::microns_to_dbu 0.12]
foreach net {VDD VSS} type {POWER GROUND} {
  set master [odb::dbMaster_create $sink_lib SINK_$net]
  $master setWidth $size
  $master setHeight $size
  $master setType CORE
  set mpin [odb::dbMPin_create [odb::dbMTerm_create $master $net INOUT $type]]
  odb::dbBox_create $mpin $m5 0 0 $size $size
  $master setFrozen
}
set pitch [ord::microns_to_dbu 2.7]
set sinks {}
set probes {}
set m6_rows {}
foreach net {VDD VSS} {
  set rows {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6"} {
        lappend rows [expr {([$shape yMin] + [$shape yMax]) / 2}]
      }
    }
  }
  dict set m6_rows $net [lsort -integer -unique $rows]
}
foreach inst $engines {
  set box [$inst getBBox]
  set height [[$inst getMaster] getHeight]
  foreach net {VDD VSS} {
    set rows {}
    foreach y [dict get $m6_rows $net] {
      if {$y > [$box yMin] && $y < [$box yMax]} { lappend rows $y }
    }
    set master [$sink_lib findMaster SINK_$net]
    set count 0
    foreach mpin [[[$inst findITerm $net] getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M5"} continue
        set x [expr {[$box xMin] + [$geometry xMin]}]
        switch [$inst getOrient] {
          R0 { set y0 [expr {[$box yMin] + [$geometry yMin]}]; set y1 [expr {[$box yMin] + [$geometry yMax]}] }
          MX { set y0 [expr {[$box yMin] + $height - [$geometry yMax]}]; set y1 [expr {[$box yMin] + $height - [$geometry yMin]}] }
          default { error "[$inst getName] is placed [$inst getOrient], not R0 or MX" }
        }
        for {set y [expr {$y0 + $pitch / 2}]} {$y + $size < $y1} {incr y $pitch} {
          set sink [odb::dbInst_create $block $master "sink_${net}_[llength $sinks]"]
          $sink setLocation $x $y
          $sink setPlacementStatus FIRM
          [$sink findITerm $net] connect [$block findNet $net]
          lappend sinks [list $sink [$inst getName] $net]
          incr count
        }
        foreach y $rows {
          set probe [odb::dbInst_create $block $master "probe_${net}_[llength $probes]"]
          $probe setLocation $x [expr {$y - $size / 2}]
          $probe setPlacementStatus FIRM
          [$probe findITerm $net] connect [$block findNet $net]
          lappend probes $probe
        }
      }
    }
    if {$count == 0} {
      error "[$inst getName] has no M5 pin shapes on $net"
    }
    dict set sink_count [$inst getName] $net $count
  }
}
# OpenROAD's timer knows only the masters that were read with the database, so the sinks and probes are
# written out and the analysis runs in a second session
set file [open $out/sinks.txt w]
foreach entry $sinks {
  lassign $entry sink engine net
  puts $file "[$sink getName] [expr {$engine_model eq "pins" ? $engine_watts / [dict get $sink_count $engine $net] : 0.0}]"
}
foreach probe $probes {
  puts $file "[$probe getName] 0.0"
}
close $file
# which engine and rail each sink stands for, for check-ir-map's pin model at the top
set file [open $out/sink_engines.txt w]
foreach entry $sinks {
  lassign $entry sink engine net
  puts $file "[$sink getName] $engine $net"
}
close $file
set file [open $out/sinks.txt a]
foreach inst $engines {
  puts $file "[$inst getName] [expr {$engine_model eq "node" ? $engine_watts : 0.0}]"
}
close $file
puts [format "model: engines %.3f mW each (%s), top cells %.3f mW, %d sinks, %d probes" \
  [expr {1e3 * $engine_watts}] $engine_model [expr {1e3 * $top_watts}] [llength $sinks] [llength $probes]]
write_db $out/grid_ir.odb
exec env GRID_IR_SOLVE=1 DB=$out/grid_ir.odb openroad -no_init -no_splash -threads 1 -exit [info script] >@ stdout 2>@ stderr
exit 0
}

# top cells
# the top's own power is spread over its standard cells by area, taps included, since the placed database
# has neither the clock tree nor the repair of later stages
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [[$master getLib] getName] eq "grid_ir_sinks"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
if {$cell_area == 0} {
  error "no standard cells"
}
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [[$master getLib] getName] eq "grid_ir_sinks"} continue
  psm::set_inst_power $inst $scene [expr {$top_watts * [$master getWidth] * double([$master getHeight]) / $cell_area}]
}

# on a routed database, a power file (instance, cell, internal, switching, leakage and total in W) can give
# each cell its own power instead, scaled like the rest
if {[info exists ::env(POWER_TSV)]} {
  set names {}
  foreach inst [$block getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] $inst
  }
  set file [open $::env(POWER_TSV)]
  gets $file header
  set matched 0
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {![dict exists $names [lindex $fields 0]]} continue
    set inst [dict get $names [lindex $fields 0]]
    if {[[$inst getMaster] isBlock]} continue
    if {![string is double -strict [lindex $fields end]]} {
      error "unparsed line in $::env(POWER_TSV): $line"
    }
    psm::set_inst_power $inst $scene [expr {$scale * [lindex $fields end]}]
    incr matched
  }
  close $file
  puts "power file: $matched cells"
}

set file [open $out/sinks.txt]
while {[gets $file line] >= 0} {
  lassign $line name watts
  psm::set_inst_power [$block findInst $name] $scene $watts
}
close $file

# sources become the net's only pins
proc feed {net points} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [[$block findNet $net] getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create [$block findNet $net] grid_ir_$net]
  }
  set pin [odb::dbBPin_create $port]
  foreach point $points {
    lassign $point layer x y
    set strap [strap_under $net $layer $x $y]
    if {$strap eq ""} {
      error "feed point $layer $x $y lies on no $net strap"
    }
    lassign $strap x0 y0 x1 y1
    set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
    set cx [ord::microns_to_dbu $x]
    set cy [ord::microns_to_dbu $y]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
  }
  $pin setPlacementStatus FIRM
}

# analysis and regions
set spine_bottom [[$block getDieArea] yMax]
set spine_top 0
foreach inst $engines {
  set box [$inst getBBox]
  if {[$box yMax] < [[$block getDieArea] yMax] / 2} {
    set spine_bottom [expr {min($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {max($spine_top, [$box yMin])}]
  }
}
set spine_bottom [ord::dbu_to_microns $spine_bottom]
set spine_top [ord::dbu_to_microns $spine_top]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
# the ends hold the east and west pins, where the grid keeps its stacks out
set end_band 12.0
set failed 0
foreach net {VDD VSS} {
  feed $net [dict get $sources $net]
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv -enable_em -em_outfile $out/$net.current.csv
  set file [open $out/$net.voltage.csv]
  gets $file header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "unexpected header in $out/$net.voltage.csv: $header"
  }
  set worst {}
  set lines 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      error "unparsed line in $out/$net.voltage.csv: $line"
    }
    incr lines
    set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
    if {[string match probe_* $name]} {
      set region "engine pins"
    } elseif {[string match sink_* $name]} {
      set region "engine sinks"
    } elseif {[string match u_eng* $name]} {
      set region "engine nodes"
    } elseif {$y > $spine_bottom && $y < $spine_top && ($x < $end_band || $x > $die_width - $end_band)} {
      set region "spine cells, west and east ends"
    } elseif {$y > $spine_bottom && $y < $spine_top} {
      set region "spine cells"
    } else {
      set region "edge-row cells"
    }
    if {![dict exists $worst $region] || $drop > [lindex [dict get $worst $region] 0]} {
      dict set worst $region [list $drop $name $x $y]
    }
  }
  close $file
  if {$lines == 0} {
    error "$out/$net.voltage.csv has no nodes"
  }
  set net_worst 0
  dict for {region entry} $worst {
    lassign $entry drop name x y
    puts [format "report ir %s %s: %.2f mV (%.3f %%) at %s (%s, %s)" $net $region [expr {1e3 * $drop}] [expr {100 * $drop / $volts}] $name $x $y]
    set net_worst [expr {max($net_worst, $drop)}]
  }
  set pct [expr {100 * $net_worst / $volts}]
  puts [format "report ir %s worst: %.2f mV (%.3f %%), limit %.1f %%" $net [expr {1e3 * $net_worst}] $pct $limit_pct]
  if {$pct > $limit_pct} {
    set failed 1
  }
}
if {$failed} {
  puts "FAIL grid drop over $limit_pct % at $scale times the sign-off power"
  exit 1
}
puts "PASS grid drop within $limit_pct % at $scale times the sign-off power"
