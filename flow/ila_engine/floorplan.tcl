source flow/common/platform.tcl
set dir $::env(ENGINE_DIR)

read_verilog $dir/1_synth.v
link_design ila_engine
read_sdc constraints/ila_engine.func.sdc
set block [ord::get_db_block]

# outline of 122 steps of 0.432 um by 746 rows. The core leaves out the first and last row,
# so that the outer rails lie inside the die and keep their vias. The release 1.0 build's routed cells
# filled 52.3% of the 754-row core of the outline fixed at RTL freeze (756 rows); a core of 744 rows gives
# 53.0% at those cells (make check-utilization, doc/specification.rst, sizing of the outline).
set width 52.704
set height 201.42
set row 0.27
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $row $width [expr {$height - $row}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# the engine routes on M1 to M5, the top owns M6 and up
set_routing_layers -signal M2-M5 -clock M4-M5

# srams
proc instance_of {master} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      return $inst
    }
  }
  error "no instance of $master"
}

# both sit on the west edge, mirrored so that their pins on the fakeram's left edge face the logic.
# Their origins are multiples of 2.16 um, which puts the M4 pins on the M4 tracks (0.048 um) and the
# edges on rows. At 5.4 um the context memory's 139 pins lay half a track off and the detailed
# router could not reach them (DRT-0418, then DRT-0255).
set rob [instance_of fakeram_256x128]
$rob setOrient MY
$rob setLocation 0 [ord::microns_to_dbu 114.48]
$rob setPlacementStatus FIRM

set ctx [instance_of fakeram_256x64]
$ctx setOrient MY
$ctx setLocation 0 [ord::microns_to_dbu 4.32]
$ctx setPlacementStatus FIRM

# pin-edge keep-out: logic stays clear of the sram pins in global placement, buffers may still go there
foreach sram [list $rob $ctx] {
  set box [$sram getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + [ord::microns_to_dbu 2.16]}] [$box yMax]]
  $blockage setSoft
}

# taps, with rows cut 1.08 um beside and 0.54 um above and below each sram
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 0.54

# pins sit on free M3 and M5 tracks between the supply straps of pdn.tcl: one strap every 2.16 um
# from 1.08 um, and two more at 17.28 and 19.44 um beside the sram pins
set straps {17.28 19.44}
for {set x 1.08} {$x < $width} {set x [expr {$x + 2.16}]} {
  lappend straps $x
}

# pins stay east of the srams' pin-edge keep-out. Pins above an sram had only the 5.4 um band
# beside it to reach the logic, which overflowed global routing at the sram corners.
set sram_edge [ord::dbu_to_microns [[$rob getBBox] xMax]]
set pin_west [expr {$sram_edge + 2.16 + 0.3}]
set pin_east [expr {$width - 0.2}]
proc free_tracks {offset pitch} {
  global straps pin_west pin_east
  set tracks {}
  for {set x [expr {$offset + $pitch * ceil(($pin_west - $offset) / $pitch)}]} {$x < $pin_east} {set x [expr {$x + $pitch}]} {
    set clear 1
    foreach strap $straps {
      if {abs($x - $strap) < 0.11} {
        set clear 0
      }
    }
    if {$clear} {
      lappend tracks [format %.3f $x]
    }
  }
  return $tracks
}
set tracks(M3) [free_tracks 0.009 0.036]
set tracks(M5) [free_tracks 0.012 0.048]
set pin_size(M3) {0.018 0.192}
set pin_size(M5) {0.024 0.192}

proc bus {name} {
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" [$term getName] -> index]} {
      lappend bits [list $index [$term getName]]
    }
  }
  if {$bits eq {}} {
    return $name
  }
  return [lmap bit [lsort -integer -decreasing -index 0 $bits] {lindex $bit 1}]
}

# Pins are spread evenly, each on the free track nearest its share of the edge. Bus bits alternate
# between M5 and M3. Single-bit ports stay on M5, because the clock routes on M4 and M5 at both
# levels and the handshakes, the reset and scan_en have the largest fanout.
proc place_edge_pins {ports y} {
  global tracks pin_size pin_west pin_east
  set names {}
  set single {}
  foreach port $ports {
    set bits [bus $port]
    lappend names {*}$bits
    if {[llength $bits] == 1} {
      lappend single $port
    }
  }
  set count [llength $names]
  if {$count > [llength $tracks(M3)] + [llength $tracks(M5)]} {
    error "$count pins for [expr {[llength $tracks(M3)] + [llength $tracks(M5)]}] tracks"
  }
  array set used {}
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 && $name ni $single ? "M3" : "M5"}]
    set target [expr {$pin_west + ($index + 0.5) * ($pin_east - $pin_west) / $count}]
    set best ""
    foreach x $tracks($layer) {
      if {![info exists used($layer,$x)] && ($best eq "" || abs($x - $target) < abs($best - $target))} {
        set best $x
      }
    }
    if {$best eq ""} {
      error "no free $layer track for $name"
    }
    set used($layer,$best) 1
    place_pin -pin_name $name -layer $layer -location [list $best $y] -pin_size $pin_size($layer) -force_to_die_boundary
    incr index
  }
  puts "placed $count pins at y = $y from x = [format %.2f $pin_west] to [format %.2f $pin_east] um"
}

# cluster edge (south), west to east
place_edge_pins {clu_req_valid clu_req_ready clu_req_data clu_rsp_valid clu_rsp_ready clu_rsp_data} 0

# spine edge (north), west to east: response bus over the reorder buffer side, control with the clock
# in the middle, and the request word at the east end, where the top's request path runs toward the packer
place_edge_pins {rsp_valid rsp_data cfg_timeout tmo_hold rst_n scan_en scan_in clk scan_out
  iss_grant_cfg iss_grant_lookup iss_cfg_valid iss_lookup_valid iss_lookup_channel
  crd_rsp_valid crd_rsp_channel crd_tmo_valid crd_tmo_channel evt_stale evt_duplicate evt_timeout
  iss_req_valid iss_req_data} $height

set unplaced [lsearch -all -inline -not -exact [lmap term [$block getBTerms] {expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : ""}}] ""]
if {$unplaced ne ""} {
  error "unplaced pins: $unplaced"
}

report_design_area
write_db $dir/2_1_floorplan.odb
