source flow/ila_top/libraries.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC_FUNC)
source flow/common/parasitics.tcl
set dir [file dirname $::env(OUTPUT)]

# global route
# on the first-cut spine thirty rip-up rounds took over 25 minutes without converging, so the rounds are bounded
source flow/ila_top/routing_layers.tcl
file delete -force $dir/congestion.rpt
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $dir/congestion.rpt
write_db $::env(OUTPUT)

# congestion by region
# each marker of the report is one overflowing gcell over all layers, summed here by region, by tenth of the width
# and by the nets that cross it
set block [ord::get_db_block]
set die [$block getDieArea]
set spine_bottom [ord::dbu_to_microns [$die yMax]]
set spine_top 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < [$die yMax] / 2} {
    set spine_bottom [expr {min($spine_bottom, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set spine_top [expr {max($spine_top, [ord::dbu_to_microns [$box yMin]])}]
  }
}
# the router writes no report when nothing overflows
set overflow {}
set crossing {}
set file [open [expr {[file exists $dir/congestion.rpt] ? "$dir/congestion.rpt" : "/dev/null"}]]
while {[gets $file line] >= 0} {
  if {[regexp {^violation type: (\S+)} $line -> direction]} continue
  if {[regexp {srcs: (.*)} $line -> sources]} continue
  if {[regexp {overflow:(\d+)} $line -> amount]} continue
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
  set y [expr {($y0 + $y1) / 2}]
  set tenth [expr {int(10 * ($x0 + $x1) / 2 / [ord::dbu_to_microns [$die dx]])}]
  set region [expr {$y > $spine_bottom && $y < $spine_top ? "spine" : "engine rows"}]
  dict incr overflow "$region, $direction" $amount
  dict incr overflow "$region, x from [expr {$tenth * 10}]%" $amount
  foreach source $sources {
    regsub {^net:} $source {} net
    regsub {\[\d+\]$} $net {} net
    if {[string match _* $net] || [string match net* $net]} { set net "internal nets" }
    dict incr crossing "$region, x from [expr {$tenth * 10}]%, $net" $amount
  }
}
close $file
if {[dict size $overflow] == 0} {
  puts "report overflow: none"
}
foreach key [lsort [dict keys $overflow]] {
  puts "report overflow $key: [dict get $overflow $key]"
}
foreach {key amount} [lrange [lsort -integer -decreasing -stride 2 -index 1 $crossing] 0 39] {
  puts "report crossing $key: $amount"
}

# timing on global-route parasitics
estimate_parasitics -global_routing
foreach corner {ss ff} {
  foreach {check side} {setup -max hold -min} {
    puts "report $check $corner: worst [format %.1f [sta::worst_slack -corner $corner $side]] ps, total [format %.1f [sta::total_negative_slack -corner $corner $side]] ps"
  }
}
report_checks -path_delay max -corner ss -digits 1 -fields {slew cap fanout}

# pictures
# the placed picture shows the spine's cells with the registers of each unit highlighted (pass-through green,
# packer yellow, receive parser cyan, response route magenta, request path red, issue dark green, configuration purple).
# Over the engines M2 to M5 are blocked, so the congestion map shows M6, where the spine's buses spill over,
# and only its gcells at 90% of capacity or more.
set pictures $::env(PICTURES)
# PICTURE_TAG names the pictures of a later database, such as the one after the clock tree
set tag [expr {[info exists ::env(PICTURE_TAG)] ? "_$::env(PICTURE_TAG)" : ""}]
set die_area "0 0 [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]"
set spine_area "0 [expr {$spine_bottom - 3}] [ord::dbu_to_microns [$die dx]] [expr {$spine_top + 3}]"
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
set group 0
foreach unit {u_pass u_txpack u_rxparse u_rsproute u_reqpath u_issue u_cfg} {
  select -type Inst -name "$unit.*" -highlight $group
  incr group
}
gui::clear_selections
save_image -area $spine_area -width 1000 $pictures/ila_top${tag}_placed.png
catch {gui::clear_highlights -1}

gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing Layer M6
gui::set_heatmap Routing rebuild
gui::set_heatmap Routing DisplayMin 90
gui::set_heatmap Routing ShowLegend 1
save_image -area $die_area -width 300 $pictures/ila_top${tag}_congestion.png

# tracks across the spine
# Each cut is a vertical line at a tenth of the die width. Every guide of a net that crosses the cut on a
# horizontal layer counts as one wire there, and a track is free unless a supply shape covers it at the cut.
# The bands are the engine rows' first 25 um beside the spine, where the top routes over the engines on M6.
set tech [ord::get_db_tech]
set width [ord::dbu_to_microns [$die dx]]
set regions [list spine $spine_bottom $spine_top "over the engines" [expr {$spine_bottom - 25}] [expr {$spine_top + 25}]]
set supplies {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      dict lappend supplies [[$shape getTechLayer] getName] [list [ord::dbu_to_microns [$shape xMin]] \
        [ord::dbu_to_microns [$shape yMin]] [ord::dbu_to_microns [$shape xMax]] [ord::dbu_to_microns [$shape yMax]]]
    }
  }
}
set cuts {}
for {set tenth 1} {$tenth < 10} {incr tenth} {
  lappend cuts [expr {$tenth * $width / 10}]
}
set wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni {M2 M4 M6}} continue
    set box [$guide getBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach cut $cuts {
      if {$x0 < $cut && $x1 > $cut} {
        dict incr wires "$layer $y $cut"
      }
    }
  }
}
if {[dict size $wires] == 0} {
  error "no global-route guide crosses a cut of the spine"
}
foreach {region bottom top} $regions {
  foreach layer [expr {$region eq "spine" ? {M2 M4 M6} : {M6}}] {
    set spacing [ord::dbu_to_microns [[$tech findLayer $layer] getSpacing]]
    set tracks {}
    foreach y [[$block findTrackGrid [$tech findLayer $layer]] getGridY] {
      set y [ord::dbu_to_microns $y]
      if {$y > $bottom && $y < $top && ($region eq "spine" || $y < $spine_bottom || $y > $spine_top)} {
        lappend tracks $y
      }
    }
    set line {}
    set worst 0.0
    foreach cut $cuts {
      set free 0
      foreach y $tracks {
        set blocked 0
        if {[dict exists $supplies $layer]} {
          foreach shape [dict get $supplies $layer] {
            lassign $shape sx0 sy0 sx1 sy1
            if {$sx0 <= $cut && $sx1 >= $cut && $y > $sy0 - $spacing && $y < $sy1 + $spacing} {
              set blocked 1
              break
            }
          }
        }
        if {!$blocked} { incr free }
      }
      set used 0
      dict for {key count} $wires {
        lassign $key wire_layer y wire_cut
        if {$wire_layer eq $layer && $wire_cut == $cut && $y > $bottom && $y < $top
            && ($region eq "spine" || $y < $spine_bottom || $y > $spine_top)} {
          incr used $count
        }
      }
      lappend line "$used/$free"
      set worst [expr {max($worst, 100.0 * $used / max($free, 1))}]
    }
    puts [format "report tracks %s %s, wires/free tracks at each tenth of the width: %s (worst %.0f %%)" \
      $layer $region [join $line " "] $worst]
  }
}

# the map counts supply straps as used, so the engines' M6 pairs show as full lines
foreach layer {M6 M4} {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  gui::set_heatmap Routing DisplayMin 50
  save_image -area $die_area -width 300 $pictures/ila_top${tag}_congestion_[string tolower $layer].png
}
exit
