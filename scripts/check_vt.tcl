# usage: [ENGINE_DB=...] [TOP_DB=...] openroad -no_init -exit scripts/check_vt.tcl
set limit 35.0
set engines 8

proc verdict {text} {
  puts "check-vt: $text"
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

# cells by threshold voltage; taps, fill, decap and macros are left out
proc count_vt {file} {
  if {![file exists $file]} {
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set counts [dict create SLVT 0 LVT 0 RVT 0]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    switch -regexp -matchvar match -- [$master getName] {
      {_ASAP7_75t_SL$} { dict incr counts SLVT }
      {_ASAP7_75t_L$} { dict incr counts LVT }
      {_ASAP7_75t_R$} { dict incr counts RVT }
      default { verdict "FAIL cell [$inst getName] of $file has no known threshold voltage ([$master getName])" }
    }
  }
  return $counts
}

set engine_db [expr {[info exists ::env(ENGINE_DB)] ? $::env(ENGINE_DB) : [latest {build/ila_engine/6_final.odb build/ila_engine/3_place.odb}]}]
set top_db [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : [latest {build/ila_top/6_final.odb build/ila_top/3_place.odb}]}]
set engine [count_vt $engine_db]
set top [count_vt $top_db]
set misses {}
set levels {}
foreach {level counts file} [list ila_engine $engine $engine_db ila_top $top $top_db] {
  if {$counts eq ""} {
    lappend misses "missing file $file"
  } else {
    lappend levels $level $counts
  }
}
if {$engine ne "" && $top ne ""} {
  set whole [dict create]
  foreach vt {SLVT LVT RVT} {
    dict set whole $vt [expr {$engines * [dict get $engine $vt] + [dict get $top $vt]}]
  }
  lappend levels "whole (8 engines + top)" $whole
}

puts [format "%-22s %9s %9s %9s %9s %7s" level cells SLVT LVT RVT SLVT%]
foreach {level counts} $levels {
  set cells [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT]}]
  if {$cells == 0} {
    verdict "FAIL $level has no cells"
  }
  set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
  puts [format "%-22s %9d %9d %9d %9d %6.1f%%" $level $cells [dict get $counts SLVT] [dict get $counts LVT] [dict get $counts RVT] $share]
  if {$share > $limit} {
    lappend misses [format "%s %.1f%%" [lindex $level 0] $share]
  }
}

set inputs "$engine_db, $top_db"
if {[llength $misses] > 0} {
  verdict "FAIL SLVT above $limit% of cells or no input: [join $misses {, }] ($inputs)"
}
verdict "PASS SLVT at most $limit% of cells at every level and over the whole ($inputs)"
