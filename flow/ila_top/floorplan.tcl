source flow/ila_top/libraries.tcl
read_lef $::env(ENGINE_LEF)
read_verilog $::env(NETLIST)
link_design ila_top
read_sdc $::env(SDC_FUNC)

# die and rows
# the outermost row on the north and south edges stays empty, because its rail would lie on the die edge where no via fits
set die_width 228.096
set die_height 436.59
set row 0.27
initialize_floorplan -site asap7sc7p5t \
  -die_area "0 0 $die_width $die_height" \
  -core_area "0 $row $die_width [expr {$die_height - $row}]"
source $platform/openRoad/make_tracks.tcl

# the top routes on M1 to M7, over the engines on M6 and M7, and leaves M8 and M9 to the supplies
set_routing_layers -signal M2-M7 -clock M4-M7

# engines
# the north row is mirrored so that every cluster edge lies on the die edge and every spine edge faces the spine
set edge 2.16
set channel 4.32
set spine 24.03
set block [ord::get_db_block]
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ila_engine"} continue
  if {![regexp {^u_eng([0-7])$} [$inst getName] -> index]} {
    error "unexpected engine instance [$inst getName]"
  }
  set master [$inst getMaster]
  set engine_width [ord::dbu_to_microns [$master getWidth]]
  set engine_height [ord::dbu_to_microns [$master getHeight]]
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
# rows left in a channel touch neither die edge and are removed, since channels carry no cells
cut_rows -halo_width_x 0 -halo_width_y 0
set die_right [ord::microns_to_dbu $die_width]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > 0 && [$box xMax] < $die_right} {
    odb::dbRow_destroy $row
  }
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
# each cluster port sits on the die edge straight outside its engine's own pin, on the same layer
foreach inst $engines {
  regexp {([0-7])$} [$inst getName] -> index
  set north [expr {$index < 4}]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match clu_* $name]} continue
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set width [ord::dbu_to_microns [$layer getWidth]]
    place_pin -pin_name clu${index}_[string range $name 4 end] -layer [$layer getName] \
      -location "$x [expr {$north ? $die_height : 0}]" -pin_size "$width 0.192" -force_to_die_boundary
  }
}

# east and west pins
# each group is centred on the spine, two tracks apart, and the wide pass-through groups reach beside the outer engines
proc place_edge_pins {ports layer x} {
  global spine_centre
  set layer_object [[ord::get_db_tech] findLayer $layer]
  set pitch [expr {2 * [ord::dbu_to_microns [$layer_object getPitch]]}]
  set width [ord::dbu_to_microns [$layer_object getWidth]]
  set y [expr {$spine_centre - [llength $ports] * $pitch / 2.0}]
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location "$x $y" -pin_size "0.192 $width" -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
set spine_centre [expr {$edge + $engine_height + $spine / 2.0}]
place_edge_pins [port_names pcs_*] M4 $die_width
place_edge_pins [port_names pt_out_data*] M6 $die_width
place_edge_pins [port_names pt_in_data*] M6 0
place_edge_pins [concat clk rst_n scan_en [port_names scan_in*] [port_names scan_out*]] M4 0

write_db $::env(OUTPUT)
