# macros legal and every supply pin connected on a placed database
# usage: DB=build/ila_engine/3_place.odb [FAULT=script.tcl] openroad -no_init -exit scripts/check_placed.tcl
read_db $::env(DB)
if {[info exists ::env(FAULT)]} {
  source $::env(FAULT)
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set faults 0

# macros: placed, inside the core, on the grid, apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    puts "FAIL macro $name is not placed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
    incr faults
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr faults
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr faults
    }
  }
}

# supply pins: each on a net of its own kind
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr faults
    } elseif {[$net getSigType] ne $kind} {
      puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $kind net"
      incr faults
    }
  }
}

if {$faults > 0} {
  puts "check-placed: FAIL $faults faults in [llength $macros] macros and $pins supply pins"
  exit 1
}
puts "check-placed: PASS [llength $macros] macros legal, $pins supply pins connected"
