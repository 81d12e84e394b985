set dir $::env(ENGINE_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# abstract for the top: signal pins, the M5 straps as supply pins, M1 to M5 blocked whole
if {![info exists ::env(VIEW_CORNER)]} {
  read_db $dir/6_final.odb
  set block [ord::get_db_block]
  write_abstract_lef -bloat_occupied_layers $dir/ila_engine.raw.lef
  set file [open $dir/ila_engine.raw.lef]
  set text [read $file]
  close $file
  file delete $dir/ila_engine.raw.lef

  # the north row is placed MX, so the abstract allows mirroring
  if {![regsub {SYMMETRY[^;]*;} $text {SYMMETRY X Y ;} text]} {
    regsub {CLASS BLOCK ;\n} $text "CLASS BLOCK ;\n  SYMMETRY X Y ;\n" text
  }

  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set pins ""
  foreach {name use} {VDD POWER VSS GROUND} {
    append pins "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;\n"
    set straps 0
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        append pins [format "        RECT %.3f %.3f %.3f %.3f ;\n" [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
          [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
        incr straps
      }
    }
    append pins "    END\n  END $name\n"
    puts "$name: $straps straps on M5"
    if {!$straps} {
      error "no M5 strap on $name"
    }
  }
  if {![regsub {\n  OBS\n} $text "\n$pins  OBS\n" text] || ![string match "*SYMMETRY X Y ;*" $text]} {
    error "abstract has no obstruction or no symmetry"
  }
  set file [open $dir/ila_engine.lef w]
  puts -nonewline $file $text
  close $file
  exit
}

# timing model of one corner, with only that corner's Liberty loaded
set corner $::env(VIEW_CORNER)
set process [dict get {ss SS tt TT ff FF} $corner]
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach {family date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_$date
  }
}
foreach sram {fakeram_256x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_db $dir/6_final.odb
read_spef $dir/6_final.spef

# write_timing_model counts the input driving cell into every arc, so the views read the func SDC without it
set source [open constraints/ila_engine.func.sdc]
set sdc [open $dir/ila_engine_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
set ::clock_tree_built 1
read_sdc $dir/ila_engine_views.sdc

# scan_en is left free, so that the model keeps the shift arcs for the top's shift mode
unset_case_analysis [get_ports scan_en]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ila_engine_$corner -cell_name ila_engine $dir/ila_engine_$corner.lib
puts "report $corner: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
