set dir $::env(ENGINE_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# abstract for the top: signal pins, the M5 straps as supply pins, M1 to M5 blocked whole
if {![info exists ::env(VIEW_CORNER)]} {
  read_db $dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $dir/ila_engine.raw.lef
  set file [open $dir/ila_engine.raw.lef]
  set text [read $file]
  close $file
  file delete $dir/ila_engine.raw.lef

  # the north row is placed MX, so the abstract allows mirroring
  if {![regsub {SYMMETRY[^;]*;} $text {SYMMETRY X Y ;} text]} {
    regsub {CLASS BLOCK ;\n} $text "CLASS BLOCK ;\n  SYMMETRY X Y ;\n" text
  }

  # write_abstract_lef gives the supply nets' M5 straps as their pins
  foreach name {VDD VSS} {
    if {![regexp "\n  PIN $name\n\[^\n\]*\n\[^\n\]*\n    PORT\n      LAYER M5 ;" $text]} {
      error "no M5 pin for $name in the abstract"
    }
  }
  if {![string match "*SYMMETRY X Y ;*" $text]} {
    error "no symmetry in the abstract"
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
