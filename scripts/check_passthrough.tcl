# usage: NETLIST=build/ila_top/1_synth.v or DB=build/ila_top/6_final.odb openroad -no_init -exit scripts/check_passthrough.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc verdict {text} {
  puts "check-passthrough: $text"
  if {[string match "PASS*" $text]} {
    exit 0
  }
  exit 1
}

proc fail {text} {
  global failures
  incr failures
  if {$failures <= 20} {
    puts "FAIL $text"
  }
}

# design
if {[info exists ::env(DB)]} {
  set source $::env(DB)
  if {![file exists $source]} {
    verdict "FAIL missing file $source"
  }
  read_db $source
} else {
  set source [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/ila_top/1_synth.v"}]
  set engine_lef [lindex [glob -nocomplain build/ila_engine/ila_engine.lef build/ila_engine/ila_engine_placed.lef build/ila_top/provisional/ila_engine.lef] 0]
  foreach file [list $source $engine_lef] {
    if {$file eq "" || ![file exists $file]} {
      verdict "FAIL missing file [expr {$file eq {} ? {ila_engine.lef} : $file}]"
    }
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram {fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$sram.lef
  }
  read_lef $engine_lef
  read_verilog $source
  link_design ila_top
}

# buffers and inverters are recognized by their liberty function
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}

proc cell_kind {master_name} {
  set lib_cell [get_lib_cells -quiet */$master_name]
  if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
    return buffer
  }
  if {$lib_cell ne "" && [get_property $lib_cell is_inverter]} {
    return inverter
  }
  # rising-edge flops of the kit without reset, set or enable, with or without scan
  if {[regexp {^S?DFFHQN?x[0-9]+_ASAP7_75t_(R|L|SL)$} $master_name] || [regexp {^SDFHx[0-9]+_ASAP7_75t_(R|L|SL)$} $master_name]} {
    return flop
  }
  return other
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : $net}]
}

# the clock of a pass flop comes from clk through buffers and inverters alone, with even inversion
proc check_clock {bit inst} {
  set net [input_net $inst CLK]
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq ""} {
      fail "pt bit $bit: flop [$inst getName] has an open clock"
      return
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      fail "pt bit $bit: clock net [$net getName] has no driver"
      return
    }
    if {[string match "*BTerm*" $driver]} {
      if {[$driver getName] ne "clk"} {
        fail "pt bit $bit: flop [$inst getName] is clocked from port [$driver getName]"
      } elseif {$inversions % 2} {
        fail "pt bit $bit: flop [$inst getName] is clocked on the falling edge"
      }
      return
    }
    set cell [$driver getInst]
    set kind [cell_kind [[$cell getMaster] getName]]
    if {$kind ne "buffer" && $kind ne "inverter"} {
      fail "pt bit $bit: clock of flop [$inst getName] passes [$cell getName] ([[$cell getMaster] getName]), so it is gated"
      return
    }
    if {$kind eq "inverter"} {
      incr inversions
    }
    set net [input_net $cell A]
  }
  fail "pt bit $bit: clock of flop [$inst getName] not traced to clk"
}

# each output bit, traced back to its input
set block [ord::get_db_block]
set width 0
foreach bterm [$block getBTerms] {
  if {[string match "pt_out_data\\\[*" [$bterm getName]]} {
    incr width
  }
}
if {$width != 512} {
  fail "pt_out_data has $width bits, not 512"
}
set flop_total 0
for {set bit 0} {$bit < $width} {incr bit} {
  set port [$block findBTerm "pt_out_data\[$bit\]"]
  if {$port eq "NULL"} {
    fail "pt_out_data\[$bit\] is not a port"
    continue
  }
  set net [$port getNet]
  set flops 0
  set inversions 0
  set reached ""
  for {set depth 0} {$depth < 256 && $reached eq ""} {incr depth} {
    if {$net eq "" || $net eq "NULL"} {
      set reached "an open net"
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      set reached "undriven net [$net getName]"
      break
    }
    if {[string match "*BTerm*" $driver]} {
      set reached "port [$driver getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch [cell_kind $master] {
      buffer {
        set net [input_net $inst A]
      }
      inverter {
        incr inversions
        set net [input_net $inst A]
      }
      flop {
        incr flops
        if {[$driver getMTerm] ne "" && [[$driver getMTerm] getName] eq "QN"} {
          incr inversions
        }
        check_clock $bit $inst
        set net [input_net $inst D]
      }
      default {
        set reached "cell [$inst getName] ($master)"
      }
    }
  }
  if {$reached ne "port pt_in_data\[$bit\]"} {
    fail "pt_out_data\[$bit\] traces back to $reached"
  } elseif {$flops != 2} {
    fail "pt_out_data\[$bit\] has $flops flops on its path, not 2"
  } elseif {$inversions % 2} {
    fail "pt_out_data\[$bit\] is inverted"
  }
  incr flop_total $flops
}

if {$failures > 0} {
  verdict "FAIL $failures faults on the pass-through bus in $source"
}
verdict "PASS every pt_in_data bit reaches pt_out_data through exactly two plain flops and only buffers and inverters ($flop_total flops, $source)"
