# a placed engine with five floorplan faults, each of which check_floorplan.tcl must report:
# the context memory turned to R0 (pins to the die edge), a cluster pin on the spine edge,
# a cluster pin on a supply strap, a cell in the reorder buffer's halo and a plain flop in place of a scan flop.
# A placed top gets five of its own: a south engine mirrored, a pass-through pin beside u_eng7,
# a scan pin on M8, a missing top scan input and a plain flop.
read_db $::env(DB)
set block [ord::get_db_block]

proc plain_flop {block} {
  foreach inst [$block getInsts] {
    if {[regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      set name [$inst getName]
      set nets {}
      foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
      }
      set location [$inst getLocation]
      odb::dbInst_destroy $inst
      set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx${drive}_ASAP7_75t_$vt] $name]
      dict for {pin net} $nets {
        [$plain findITerm $pin] connect $net
      }
      $plain setLocation {*}$location
      $plain setPlacementStatus PLACED
      return
    }
  }
}

if {[$block findInst u_eng0] ne "NULL"} {
  set engine [$block findInst u_eng5]
  set location [$engine getLocation]
  $engine setPlacementStatus PLACED
  $engine setOrient MX
  $engine setLocation {*}$location
  $engine setPlacementStatus FIRM

  set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
  place_pin -pin_name {pt_out_data[0]} -layer M6 -location "$die_width 100.016" -pin_size {0.192 0.032} -force_to_die_boundary
  set box [lindex [[lindex [[$block findBTerm {scan_out[36]}] getBPins] 0] getBoxes] 0]
  place_pin -pin_name {scan_out[36]} -layer M8 -location [list 0 [ord::dbu_to_microns [$box yMin]]] -pin_size {0.192 0.064} -force_to_die_boundary
  odb::dbBTerm_destroy [$block findBTerm {scan_in[36]}]
  plain_flop $block
} else {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set location [$inst getLocation]
      $inst setPlacementStatus PLACED
      $inst setOrient R0
      $inst setLocation {*}$location
      $inst setPlacementStatus FIRM
    }
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set rob [$inst getBBox]
    }
  }

  set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
  place_pin -pin_name clu_req_valid -layer M5 -location "30.012 $die_height" -pin_size {0.024 0.192} -force_to_die_boundary

  foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5"} {
        set strap $shape
      }
    }
  }
  set pin [lindex [[$block findBTerm clu_rsp_ready] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set middle [expr {([$strap xMin] + [$strap xMax]) / 2}]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer [expr {$middle - 12}] 0 [expr {$middle + 12}] 480

  foreach inst [$block getInsts] {
    if {[string match SDFHx1* [[$inst getMaster] getName]]} {
      $inst setLocation [expr {[$rob xMax] + 100}] [expr {[$rob yMin] + 1080}]
      break
    }
  }

  plain_flop $block
}

write_db $::env(BAD)
