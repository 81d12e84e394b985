set level $::env(LEVEL)
set dir $::env(DIR)
set engine $::env(ENGINE)
set view $::env(VIEW)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set process [string toupper $corner]

proc fail {text} {
  puts "readback: FAIL $text"
  exit 1
}

proc write_names {file names} {
  set out [open $file w]
  puts $out [join [lsort $names] \n]
  close $out
}

proc read_layouts {} {
  global platform level engine
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram {fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$sram.lef
  }
  if {$level eq "ila_top"} {
    read_lef $engine/ila_engine.lef
  }
}

# lef: the abstract beside the kit, a block of the layout's size with a pin for every port
if {$view eq "lef"} {
  read_layouts
  read_lef $dir/$level.lef
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fail "$dir/$level.lef holds no macro $level"
  }
  if {![$master isBlock]} {
    fail "$level in $dir/$level.lef is not of class BLOCK"
  }
  set names {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend names [$term getName]
    }
  }
  write_names $::env(NAMES) $names
  puts "readback: lef $level [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um, [llength $names] signal pins"
  exit 0
}

# lib: one corner's timing model, alone
if {$view eq "lib"} {
  read_liberty $dir/${level}_$corner.lib
  set cell [get_lib_cells -quiet */$level]
  if {[llength $cell] != 1} {
    fail "$dir/${level}_$corner.lib holds no cell $level"
  }
  # write_timing_model gives the supplies as plain input pins, so they are left out of the comparison
  set names {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {![$port is_bus] && [get_name $port] ni {VDD VSS}} {
      lappend names [get_name $port]
    }
  }
  write_names $::env(NAMES) $names

  # the insertion delay of clk, which the chip's tree must match, is the rising edge of its clock tree paths
  set file [open $dir/${level}_$corner.lib]
  set text [read $file]
  close $file
  set tree {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(.(\[0-9.\]+)."
    if {![regexp $pattern $text -> value]} {
      fail "$dir/${level}_$corner.lib has no ${kind}_clock_tree_path"
    }
    lappend tree [format %.1f $value]
  }
  puts "readback: lib $level $corner, [llength $names] signal pins, clock tree [join $tree { to }] ps"
  exit 0
}

# parasitics: the final netlist linked on the kit's views, and every net annotated from the corner's spef
if {$view eq "spef"} {
  read_layouts
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach {family date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_$date
    }
  }
  foreach sram {fakeram_256x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$sram.lib
  }
  if {$level eq "ila_top"} {
    read_liberty $engine/ila_engine_$corner.lib
  }
  read_verilog $dir/$level.v
  link_design $level
  set names {}
  foreach port [get_ports *] {
    lappend names [get_full_name $port]
  }
  write_names $::env(NAMES) $names
  read_spef $dir/${level}_$corner.spef

  # a driver without parasitics counts only where its net has a load, as in sign-off's own check
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  puts $report
  set missing {}
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
      set section [expr {$partial eq "" ? "none" : "partial"}]
    } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      set net [expr {[llength $pin] ? [$pin net] : [get_nets -quiet $name]}]
      set loads 0
      if {[llength $net] && $net ne "NULL"} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
      if {$section eq "partial" || $loads} {
        lappend missing $name
      }
    }
  }
  if {[llength $missing]} {
    fail "spef $corner: [llength $missing] loaded nets without parasitics, such as [lindex $missing 0]"
  }
  puts "readback: spef $level $corner, every loaded net of [llength [get_nets *]] annotated"
  exit 0
}

fail "unknown view $view"
