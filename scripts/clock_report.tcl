# usage: DB=4_cts.odb CORNER=ss|ff ENGINE_LIB=ila_engine_ss.lib [SPEF=...] [SDC=...] openroad -no_init -exit scripts/clock_report.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set clock_name clk
set engines_expected 8

proc say {text} {
  puts "clock-report $::corner: $text"
}

proc verdict {text} {
  puts "clock-report: $text"
  exit [expr {[string match "done*" $text] ? 0 : 1}]
}

# inputs
if {$corner ni {ss ff}} {
  verdict "FAIL corner $corner is neither ss nor ff"
}
foreach name {DB ENGINE_LIB FLOW_HOME} {
  if {![info exists ::env($name)]} {
    verdict "FAIL $name is not set"
  }
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/ila_top.func.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set process [string toupper $corner]
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {family date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_$date
  }
}
foreach sram {fakeram_256x64 fakeram_256x128} {
  lappend libraries $platform/lib/NLDM/$sram.lib
}
lappend libraries $::env(ENGINE_LIB)
foreach file [concat [list $::env(DB) $sdc] $libraries] {
  if {![file exists $file]} {
    verdict "FAIL missing file $file"
  }
}

# internal latency of the engine, from clk to its registers, as its liberty gives it
set file [open $::env(ENGINE_LIB)]
set text [read $file]
close $file
set internal [dict create]
set pattern {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([0-9.eE+-]+)"}
foreach side {min max} {
  if {![regexp [string map [list SIDE $side] $pattern] $text -> value]} {
    verdict "FAIL $::env(ENGINE_LIB) gives no ${side}_clock_tree_path on clk"
  }
  dict set internal $side $value
}
if {![regexp {cell\s*\(\s*"?ila_engine"?\s*\)} $text]} {
  verdict "FAIL $::env(ENGINE_LIB) has no cell ila_engine"
}
set internal_mid [expr {([dict get $internal min] + [dict get $internal max]) / 2.0}]

# design
foreach library $libraries {
  read_liberty $library
}
read_db $::env(DB)
source flow/common/parasitics.tcl
set ::clock_tree_built 1
read_sdc $sdc
if {[llength [get_clocks -quiet $clock_name]] == 0} {
  verdict "FAIL no clock $clock_name in $sdc"
}
set_propagated_clock [get_clocks $clock_name]
if {[info exists ::env(SPEF)]} {
  if {![file exists $::env(SPEF)]} {
    verdict "FAIL missing file $::env(SPEF)"
  }
  read_spef $::env(SPEF)
  set parasitics "from $::env(SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# the tree must stand between the port and every sink
set block [ord::get_db_block]
set port [$block findBTerm $clock_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  verdict "FAIL no port $clock_name with a net"
}
set direct 0
foreach term [[$port getNet] getITerms] {
  set master [[$term getInst] getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
    incr direct
  }
}
if {$direct > 0} {
  verdict "FAIL no clock tree: the port's net [[$port getNet] getName] drives $direct register, gate and engine clock pins itself"
}

# latency of a pin, midway between its early and late arrival, as the port budgets count it
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    verdict "FAIL the clock does not reach [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%.1f ps to %.1f ps, mean %.1f ps, skew %.1f ps" $low $high [expr {$sum / [llength $values]}] [expr {$high - $low}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

say "clock $clock_name, propagated, parasitics $parasitics"
say [format "engine internal latency from [file tail $::env(ENGINE_LIB)]: %.1f ps to %.1f ps, midpoint %.1f ps" \
  [dict get $internal min] [dict get $internal max] $internal_mid]

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# buffers and clock gates between a clock pin and the port, nearest first
proc upstream {term} {
  set chain {}
  set net [$term getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set inst [driver $net]
    if {$inst eq ""} {
      break
    }
    lappend chain $inst
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $chain
}

# engine clock pins and the flops behind them
set pins {}
set flops {}
set engine_terms {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL"} {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/clk"]
  if {[llength $pin] == 0} {
    verdict "FAIL no timing pin [$inst getName]/clk"
  }
  set arrival [latency $pin]
  lappend pins $arrival
  lappend engine_terms [$inst findITerm clk]
  lappend flops [expr {$arrival + $internal_mid}]
  say [format "[$inst getName] clk pin %.1f ps, flops %.1f ps to %.1f ps" $arrival \
    [expr {$arrival + [dict get $internal min]}] [expr {$arrival + [dict get $internal max]}]]
}
if {[llength $pins] != $engines_expected} {
  verdict "FAIL [llength $pins] engine clock pins found, not $engines_expected"
}

# top registers, free and behind a clock gate
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set inst [driver $net]
    if {$inst eq ""} {
      return 0
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set registers [dict create free {} gated {}]
set register_tree [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  set master [[$term getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set kind [expr {[behind_gate [$term getNet]] ? "gated" : "free"}]
  dict lappend registers $kind [latency $pin]
  foreach inst [upstream $term] {
    if {[dict exists $register_tree [$inst getName]]} {
      break
    }
    dict set register_tree [$inst getName] 1
  }
}
set all [concat [dict get $registers free] [dict get $registers gated]]
if {[llength $all] == 0} {
  verdict "FAIL no register of the top is clocked by $clock_name"
}

say "engine clk pins: [spread $pins]"
say "engine flops, pin plus the liberty's midpoint: [spread $flops]"
say "top registers ([llength $all]): [spread $all]"
foreach kind {free gated} {
  if {[llength [dict get $registers $kind]] > 0} {
    say "top registers, $kind ([llength [dict get $registers $kind]]): [spread [dict get $registers $kind]]"
  }
}
say [format "engine flops against the top registers: %+.1f ps (mean against mean)" [expr {[mean $flops] - [mean $all]}]]

# the part of each engine's clock that the top's registers share, up to the last buffer common to both
set shared {}
foreach term $engine_terms arrival $pins {
  set name [[$term getInst] getName]
  set common ""
  foreach inst [upstream $term] {
    if {[dict exists $register_tree [$inst getName]]} {
      set common [$inst getName]
      break
    }
  }
  if {$common eq ""} {
    verdict "FAIL $name/clk shares no clock buffer with the top's registers"
  }
  set output [get_pins -quiet "$common/Y"]
  if {[llength $output] == 0} {
    verdict "FAIL no timing pin $common/Y"
  }
  set common_arrival [latency $output]
  lappend shared $common_arrival
  say [format "$name clk shares %.1f ps of its %.1f ps with the top's registers, up to $common" $common_arrival $arrival]
}
say "shared insertion delay: [spread $shared]"
verdict "done at $corner, [llength $pins] engines and [llength $all] registers"
