set level $::env(LEVEL)
set dir $::env(DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set process [string toupper $corner]

proc fail {text} {
  puts "readback: FAIL $text"
  exit 1
}

# netlist, parasitics and one corner's Liberty, as the chip's timing run reads them
foreach vt {LVT RVT SLVT} {
  foreach {family date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_$date
  }
}
foreach sram {fakeram_256x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
if {$level eq "ila_top"} {
  read_liberty $::env(ENGINE)/ila_engine_$corner.lib
}
read_verilog $dir/$level.v
link_design $level
read_spef $dir/${level}_$corner.spef

# The chip reads the mode's constraints without sign-off's variables (SIGNOFF_MODE and the like), so the file
# must hold scan_en at the mode's value by itself.
set ::clock_tree_built 1
read_sdc $dir/$level.$mode.sdc
if {![llength [all_clocks]]} {
  fail "$dir/$level.$mode.sdc defines no clock"
}
set held [sta::pin_case_logic_value [sta::get_port_pin_error port [get_ports scan_en]]]
set wanted [dict get {func 0 shift 1} $mode]
if {$held ne $wanted} {
  fail "$dir/$level.$mode.sdc holds scan_en at $held, not $wanted"
}

# Findings of check_setup fail the read, with two exceptions. rst_n has no input delay and its first flop no
# clocked check, because the SDC bounds it by set_max_delay alone. In shift, OpenSTA passes no edge through a
# clock gate whose test enable the mode holds at 1, so the registers behind the gates and the ports that they
# drive show as unconstrained. Sign-off times them, and the read-back counts them without judging. A port
# without its delay is still judged, since check_setup lists it apart.
with_output_to_variable report {check_setup -verbose}
set findings {}
set title ""
foreach line [split $report \n] {
  if {[regexp {^Warning: (.*)$} $line -> title]} {
    dict set findings $title {}
  } elseif {$title ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend findings $title $name
  }
}
set bad 0
dict for {title names} $findings {
  if {[string match "*missing set_input_delay*" $title] && $names eq "rst_n"} {
    set verdict "allowed, bounded by set_max_delay"
  } elseif {[string match "*unconstrained endpoint*" $title] && $mode eq "func" && [lsort -unique [lmap name $names {string match {u_reset.u_sync.stage1*/D} $name}]] eq "1"} {
    set verdict "allowed, bounded by set_max_delay from rst_n"
  } elseif {[string match "*unconstrained endpoint*" $title] && $mode eq "shift"} {
    set verdict "not judged, behind clock gates whose test enable the mode holds at 1"
  } else {
    set verdict "bad"
    incr bad
  }
  puts "check_setup: $title ([llength $names], such as [lindex $names 0]): $verdict"
}
if {$bad} {
  fail "sdc $mode: $bad findings of check_setup"
}
puts "readback: sdc $level $mode, clocks [get_full_name [all_clocks]], setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps at $corner, check_setup findings allowed: [dict size $findings]"
