set dir $::env(TOP_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# abstract for the chip: signal pins, the M9 straps as supply pins, every layer blocked whole
if {![info exists ::env(VIEW_CORNER)]} {
  read_db $dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $dir/ila_top.raw.lef
  set file [open $dir/ila_top.raw.lef]
  set text [read $file]
  close $file
  file delete $dir/ila_top.raw.lef

  # the chip meets the supplies only at the bumps, so the supply pins keep their M9 straps alone
  set lines {}
  set keep 1
  set supply 0
  foreach line [split $text \n] {
    if {[regexp {^  PIN (VDD|VSS)$} $line]} {
      set supply 1
    } elseif {[regexp {^  END (VDD|VSS)$} $line]} {
      set supply 0
    }
    if {$supply && [regexp {^      LAYER (\S+) ;} $line -> layer]} {
      set keep [expr {$layer eq "M9"}]
    } elseif {$supply && [regexp {^    END$} $line]} {
      set keep 1
    }
    if {$keep} {
      lappend lines $line
    }
  }
  set text [join $lines \n]
  foreach name {VDD VSS} {
    if {![regexp "\n  PIN $name\n\[^\n\]*\n\[^\n\]*\n    PORT\n      LAYER M9 ;\n\[^\n\]*\n" $text]} {
      error "no M9 pin for $name in the abstract"
    }
  }
  set ports [llength [[ord::get_db_block] getBTerms]]
  set pins [regexp -all "\n  PIN " $text]
  if {$pins != $ports} {
    error "the abstract has $pins pins for $ports ports"
  }
  set file [open $dir/ila_top.lef w]
  puts -nonewline $file $text
  close $file
  exit
}

# timing model of one corner, with only that corner's Liberty loaded, the engine's included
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
read_liberty $::env(ENGINE_DIR)/ila_engine_$corner.lib
read_db $dir/6_final.odb
read_spef $dir/6_final.spef

# write_timing_model counts the input driving cell into every arc, so the views read the func SDC without it
set source [open constraints/ila_top.func.sdc]
set sdc [open $dir/ila_top_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
set ::clock_tree_built 1
read_sdc $dir/ila_top_views.sdc

# scan_en is left free, so that the model keeps the shift arcs for the chip's shift mode
unset_case_analysis [get_ports scan_en]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ila_top_$corner -cell_name ila_top $dir/ila_top_$corner.lib

# the report holds scan_en low, as sign-off's func mode does, so that the shift paths don't hide the rest
report_clock_latency -include_internal_latency -clock clk -digits 1
set_case_analysis 0 [get_ports scan_en]
puts "report $corner: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
