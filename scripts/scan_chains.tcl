# usage: NETLIST=... TOP=ila_engine|ila_top OUT=chains.txt [ENGINE_CHAINS=engine_chains.txt] openroad -no_init -exit scripts/scan_chains.tcl
# writes one line per chain: index, flops, inversions; a chain through an engine adds that engine's chain
set platform $::env(FLOW_HOME)/platforms/asap7
set top $::env(TOP)

proc stop {text} {
  puts "FAIL $text"
  exit 1
}

# libraries and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$sram.lef
}
if {$top eq "ila_top"} {
  set engine_lef [lindex [glob -nocomplain build/ila_engine/ila_engine.lef build/ila_engine/ila_engine_placed.lef build/ila_top/provisional/ila_engine.lef] 0]
  if {$engine_lef eq ""} {
    stop "missing file ila_engine.lef"
  }
  read_lef $engine_lef
}
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
if {![file exists $::env(NETLIST)]} {
  stop "missing file $::env(NETLIST)"
}
read_verilog $::env(NETLIST)
link_design $top
set block [ord::get_db_block]

# chains of the engine, for a top whose chains pass through engines
set engine_chain [dict create]
if {[info exists ::env(ENGINE_CHAINS)]} {
  set file [open $::env(ENGINE_CHAINS)]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 3} {
      dict set engine_chain [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $file
}

proc kind {master_name} {
  set lib_cell [get_lib_cells -quiet */$master_name]
  if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
    return buffer
  }
  if {$lib_cell ne "" && [get_property $lib_cell is_inverter]} {
    return inverter
  }
  if {[regexp {^SDFHx[0-9]+_ASAP7_75t_(R|L|SL)$} $master_name]} {
    return scan_flop
  }
  if {$master_name eq "ila_engine"} {
    return engine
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

# each chain, traced back from its scan_out port to its scan_in port
set out [open $::env(OUT) w]
set chains 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    incr chains
  }
}
if {$chains == 0} {
  stop "$top has no scan_out port"
}
for {set index 0} {$index < $chains} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops 0
  set inversions 0
  set reached ""
  while {$reached eq ""} {
    if {$net eq "NULL" || $net eq ""} {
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
    set pin [[$driver getMTerm] getName]
    switch [kind [[$inst getMaster] getName]] {
      buffer {
        set net [[$inst findITerm A] getNet]
      }
      inverter {
        incr inversions
        set net [[$inst findITerm A] getNet]
      }
      scan_flop {
        incr flops
        incr inversions
        set net [[$inst findITerm SI] getNet]
        if {$flops > 100000} {
          set reached "a loop"
        }
      }
      engine {
        if {![regexp {^scan_out\[(\d+)\]$} $pin -> engine_index] || ![dict exists $engine_chain $engine_index]} {
          set reached "engine pin [$inst getName]/$pin without a known chain"
          break
        }
        lassign [dict get $engine_chain $engine_index] engine_flops engine_inversions
        incr flops $engine_flops
        incr inversions $engine_inversions
        set net [[$inst findITerm "scan_in\[$engine_index\]"] getNet]
      }
      default {
        set reached "cell [$inst getName] ([[$inst getMaster] getName])"
      }
    }
  }
  if {$reached ne "port scan_in\[$index\]"} {
    stop "scan_out\[$index\] of $top traces back to $reached, not to scan_in\[$index\]"
  }
  puts $out "$index $flops $inversions"
  puts "chain $index: $flops flops, $inversions inversions"
}
close $out
