source flow/ila_top/libraries.tcl
source flow/ila_top/grid_plan.tcl
read_lef $::env(ENGINE_LEF)
read_verilog $::env(NETLIST)
link_design ila_top
read_sdc $::env(SDC_FUNC)

# die and rows
# The spine is 153 rows. The release 1.0 build's routed cells filled 51.8% of a 155-row spine with 2,052 hold
# cells; the hold margin at the engines' input pins (repair.sdc) is expected to add up to about 400 hold
# cells (0.0018% of the spine each), which puts 153 rows at 52.6% to 53.2% (doc/specification.rst, sizing
# of the outline). Trials routed 154 and 155 rows globally without overflow.
# The spine is the band between the engine rows across the whole die, so the channels between the engines set
# its width. They carry no cells and none of the top's signal routing, only the grid's M5 and M7 pairs, and
# are 9 steps (3.888 um). With 10 steps (4.32 um) the tenth pass's routed cells filled 52.2% of the spine; on
# the 226.8 um die of 9 steps the eleventh pass's fill 52.46%, still 0.04 points below the band. With 8 steps
# (3.456 um) the pins of u_eng3 met the M5 pairs so that global routing overflowed in the north band beside it
# (77) at placement; 9 steps routed without overflow, with the spine's M6 at 95% in its worst tenth as with 10,
# and in detail to 0 violations (runs/pass11.rst).
# the outermost row on the north and south edges stays empty, because its rail would lie on the die edge where no via fits
set row 0.27
set edge 2.16
set channel 3.888
set spine_rows 153
set spine [expr {$spine_rows * $row}]
set engine_master [[ord::get_db] findMaster ila_engine]
set engine_width [ord::dbu_to_microns [$engine_master getWidth]]
set engine_height [ord::dbu_to_microns [$engine_master getHeight]]
set die_width [expr {2 * $edge + 4 * $engine_width + 3 * $channel}]
set die_height [expr {2 * $edge + 2 * $engine_height + $spine}]
initialize_floorplan -site asap7sc7p5t \
  -die_area "0 0 $die_width $die_height" \
  -core_area "0 $row $die_width [expr {$die_height - $row}]"
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, spine %d rows (%.2f um)" $die_width $die_height $spine_rows $spine]

# the top routes on M1 to M7, over the engines on M6 and M7, and leaves M8 and M9 to the supplies
set_routing_layers -signal M2-M7 -clock M4-M7

# engines
# the north row is mirrored so that every cluster edge lies on the die edge and every spine edge faces the spine
set block [ord::get_db_block]
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ila_engine"} continue
  if {![regexp {^u_eng([0-7])$} [$inst getName] -> index]} {
    error "unexpected engine instance [$inst getName]"
  }
  set x [expr {$edge + ($index % 4) * ($engine_width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -orientation MX -exact \
      -location "$x [expr {$edge + $engine_height + $spine}]"
  } else {
    place_macro -macro_name [$inst getName] -orientation R0 -exact -location "$x $edge"
  }
  $inst setPlacementStatus FIRM
  lappend engines $inst
}
if {[llength $engines] != 8} {
  error "found [llength $engines] ila_engine instances, expected 8"
}

# rows outside the engines
# rows left in a channel touch neither die edge and are removed, since channels carry no cells.
# The pieces in the columns beside the outer engines are removed too: every east and west pin faces the spine,
# so they serve no port, and the placer had spilled 1,542 of the packer's and repair cells into the east
# column, where global routing left most of its overflow.
# A row that abuts an engine is removed as well, because its outer rail lies on the engine's edge, where the
# engine's blockages leave no room for a via. The grid could then reach that rail only in the channels, and the
# first spine row on it dropped 62 mV at the east end.
cut_rows -halo_width_x 0 -halo_width_y 0
set die_right [ord::microns_to_dbu $die_width]
set column [ord::microns_to_dbu [expr {$edge + 0.01}]]
set engine_edges {}
foreach inst $engines {
  lappend engine_edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box xMin] > 0 && [$box xMax] < $die_right) || [$box dx] < $column
      || [$box yMin] in $engine_edges || [$box yMax] in $engine_edges} {
    odb::dbRow_destroy $row
  }
}

# spine ends
# The grid keeps its M5 and M6 straps out of the spine's first and last 8 um, where the pins fan out
# (grid_plan.tcl), so a cell there draws from the M1 and M2 rails alone, at about 28 ohm a micron of rail.
# On the first routed top the port buffers and registers at the east end dropped VSS by 17.6 mV against
# 14 mV, 8 um from the nearest strap (runs/top_pass5.rst), and on the placed top the project's model put the
# end's cells 3 to 8 mV above the strapped spine beside them. The spine's rows therefore start 6 um in from
# both die edges: no cell stands more than 2.5 um of rail from its strap, and the pins' nets cross the
# first 6 um on wires alone.
set spine_bottom [expr {$edge + $engine_height}]
set spine_top [expr {$spine_bottom + $spine}]
set spine_end [ord::microns_to_dbu 6.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [ord::microns_to_dbu $spine_bottom] || [$box yMax] > [ord::microns_to_dbu $spine_top]} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set start [expr {$site_width * int(ceil(double($spine_end) / $site_width))}]
  set sites [expr {([$box xMax] - [$box xMin] - 2 * $start) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {[$box xMin] + $start}] $y $orient HORIZONTAL $sites $site_width
}

# channel blockages
foreach left $engines {
  set left_box [$left getBBox]
  foreach right $engines {
    set right_box [$right getBBox]
    set gap [expr {[$right_box xMin] - [$left_box xMax]}]
    if {[$right_box yMin] == [$left_box yMin] && $gap > 0 && $gap < [ord::microns_to_dbu 12]} {
      odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]
    }
  }
}

tapcell -distance 25 -halo_width_x 0 -halo_width_y 0 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# cluster pins
# Each cluster port sits on the die edge outside its engine's own pin, on the same layer, straight outside it
# unless that x lies within 0.3 um of one of the grid's M5 pairs (grid_plan.tcl), which also stand in the
# north and south bands. Such a pin moves to the nearest track of its layer outside those zones that no
# other pin of its layer on that edge takes. Straight outside, 211 of the third attempt's markers lay at the
# pins beside the pairs' outer ends and their V2-to-V4 stacks on the outermost rail, fixed shapes that the
# router could not clear; its wires cross the band to the port buffer in any case.
set pin_clearance 0.3
set pin_zones {}
foreach extent [grid_m5_pair_extents $die_width] {
  lassign $extent x0 x1
  lappend pin_zones [list [expr {$x0 - $pin_clearance}] [expr {$x1 + $pin_clearance}]]
}
proc in_pin_zone {x} {
  foreach zone $::pin_zones {
    if {$x >= [lindex $zone 0] && $x <= [lindex $zone 1]} {
      return 1
    }
  }
  return 0
}
set cluster_pins {}
foreach inst $engines {
  regexp {([0-7])$} [$inst getName] -> index
  set north [expr {$index < 4}]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match clu_* $name]} continue
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    lappend cluster_pins [list clu${index}_[string range $name 4 end] $layer $north $x]
  }
}
# The pins that keep their place are taken first, then each moved one takes the nearest free track. Taken
# positions are kept for each layer and edge in buckets of one pitch, so that a track is checked against
# its neighbours alone.
proc pin_bucket {x pitch} {
  return [expr {int(floor($x / $pitch))}]
}
proc pin_free {buckets x pitch} {
  set bucket [pin_bucket $x $pitch]
  foreach near [list [expr {$bucket - 1}] $bucket [expr {$bucket + 1}]] {
    if {![dict exists $buckets $near]} continue
    foreach other [dict get $buckets $near] {
      if {abs($other - $x) < $pitch - 1e-6} {
        return 0
      }
    }
  }
  return 1
}
proc pin_take {takenVar key x pitch} {
  upvar 1 $takenVar taken
  set bucket [pin_bucket $x $pitch]
  set list {}
  if {[dict exists $taken $key $bucket]} {
    set list [dict get $taken $key $bucket]
  }
  dict set taken $key $bucket [concat $list $x]
}
set taken [dict create]
set moved {}
foreach pin $cluster_pins {
  lassign $pin port layer north x
  if {[in_pin_zone $x]} {
    lappend moved $pin
  } else {
    pin_take taken "[$layer getName] $north" $x [ord::dbu_to_microns [$layer getPitch]]
  }
}
set free_tracks [dict create]
foreach pin $moved {
  set layer [lindex $pin 1]
  if {[dict exists $free_tracks [$layer getName]]} continue
  set tracks {}
  foreach track [[$block findTrackGrid $layer] getGridX] {
    set track [ord::dbu_to_microns $track]
    if {![in_pin_zone $track]} {
      lappend tracks $track
    }
  }
  dict set free_tracks [$layer getName] [lsort -real $tracks]
}
set shifts {}
foreach pin $moved {
  lassign $pin port layer north x
  set key "[$layer getName] $north"
  set pitch [ord::dbu_to_microns [$layer getPitch]]
  set buckets [expr {[dict exists $taken $key] ? [dict get $taken $key] : [dict create]}]
  set tracks [dict get $free_tracks [$layer getName]]
  set first [expr {max(0, [lsearch -sorted -real -bisect $tracks [expr {$x - 3.0}]])}]
  set best {}
  foreach track [lrange $tracks $first end] {
    if {$track > $x + 3.0} break
    if {![pin_free $buckets $track $pitch]} continue
    if {$best eq "" || abs($track - $x) < abs($best - $x)} {
      set best $track
    }
  }
  if {$best eq ""} {
    error "no free [$layer getName] track within 3 um of $port at x = $x"
  }
  pin_take taken $key $best $pitch
  lappend shifts [expr {abs($best - $x)}]
  lset cluster_pins [lsearch -exact -index 0 $cluster_pins $port] 3 $best
}
foreach pin $cluster_pins {
  lassign $pin port layer north x
  set width [ord::dbu_to_microns [$layer getWidth]]
  place_pin -pin_name $port -layer [$layer getName] \
    -location "$x [expr {$north ? $die_height : 0}]" -pin_size "$width 0.192" -force_to_die_boundary
}
puts [format "report cluster pins: %d of %d moved off the M5 pairs, by up to %.3f um" \
  [llength $moved] [llength $cluster_pins] [tcl::mathfunc::max 0 {*}$shifts]]

# east and west pins
# each edge spreads its ports over the M4 and M6 tracks of the spine in the order given, so that no group
# funnels into a corner beside the outer engines. The ports are shared between the two layers by their track
# counts and spread evenly over each, so that on the west edge no two pins of a layer lie on neighbouring
# tracks and every fan-out wire has a free track beside it. The grid keeps its stacks and M6 straps out of the
# spine's first and last 8 um (pdn.tcl), so these tracks are clear up to the first cells.
proc spread_pins {ports x bottom top} {
  set tracks {}
  foreach layer {M4 M6} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    foreach y [$grid getGridY] {
      set y [ord::dbu_to_microns $y]
      if {$y > $bottom + 0.2 && $y < $top - 0.2} {
        dict lappend tracks $layer $y
      }
    }
  }
  set count [llength $ports]
  set total [expr {[llength [dict get $tracks M4]] + [llength [dict get $tracks M6]]}]
  if {$count > $total} {
    error "$count pins for $total tracks"
  }
  set slots {}
  set left $count
  foreach layer {M4 M6} {
    set layer_tracks [dict get $tracks $layer]
    set share [expr {$layer eq "M6" ? $left : int(round(double($count) * [llength $layer_tracks] / $total))}]
    for {set index 0} {$index < $share} {incr index} {
      lappend slots [list [lindex $layer_tracks [expr {int(($index + 0.5) * [llength $layer_tracks] / $share)}]] $layer]
    }
    set left [expr {$left - $share}]
  }
  foreach port $ports slot [lsort -real -index 0 $slots] {
    lassign $slot y layer
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    place_pin -pin_name $port -layer $layer -location "$x $y" -pin_size "0.192 $width" -force_to_die_boundary
  }
}
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
set spine_bottom [expr {$edge + $engine_height}]
set spine_top [expr {$spine_bottom + $spine}]
set pt_out [port_names pt_out_data*]
set pt_in [port_names pt_in_data*]
spread_pins [concat [lrange $pt_out 0 255] [port_names pcs_*] [lrange $pt_out 256 end]] $die_width $spine_bottom $spine_top
spread_pins [concat [lrange $pt_in 0 255] clk rst_n scan_en [port_names scan_in*] [port_names scan_out*] [lrange $pt_in 256 end]] \
  0 $spine_bottom $spine_top

write_db $::env(OUTPUT)
