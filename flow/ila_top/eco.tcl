# Extraction orders the wires of every net in memory and drops the detailed router's patches, and a detailed
# route later in the same session then fails at nearly every via. Each extraction therefore runs in a session
# of its own on a saved database, and the ECO session only reads its SPEF.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $::env(ECO_EXTRACT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  exit
}

# The detailed router runs in a session of its own too. It can stop with DRT-1231 on a pin of an untouched
# net next to a new cell, whose old wires leave it no access point. The wires of the nets it names are then
# removed and the route runs again, in a new session, since a second detailed_route in the session where
# the first had stopped began from the first one's violations.
proc named_nets {lines} {
  set found {}
  foreach line $lines {
    foreach word [regexp -all -inline {[^\s(),:;'"]+} $line] {
      set word [string trimright $word .]
      set net [$::block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name term_name]} {
        set inst [$::block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $term_name] ne "NULL"} {
          set net [[$inst findITerm $term_name] getNet]
        }
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $found $net] < 0} {
        lappend found $net
      }
    }
  }
  return $found
}
if {[info exists ::env(ECO_ROUTE)]} {
  set_thread_count $::env(THREADS)
  read_db $::env(ECO_ROUTE)
  set block [ord::get_db_block]

  # A detailed route of the saved engine, even unchanged, reported 1,794 spacing violations at the clock nets
  # with non-default rules from the tree builder, which its routing session had not, and none without the
  # rules. They are dropped here as well, and the wires drawn under them stay as they are.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  set failed [catch {
    tee -variable route_log [list detailed_route -output_drc $::env(ECO_DRC) -drc_report_iter_step 5 -verbose 1]
  } message]
  if {$failed} {
    set blocked [named_nets [lsearch -all -inline [split $route_log "\n"] "*DRT-1231*"]]
    if {![llength $blocked]} {
      error "eco detailed route: $message"
    }
    foreach net $blocked {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    write_db $::env(ECO_ROUTE)
    puts "report eco route: stopped with DRT-1231, [llength $blocked] more nets routed again"
    exit 3
  }
  write_db $::env(ECO_ROUTED)
  exit
}

source flow/ila_top/libraries.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
# the hold margin at the engines' input pins of the repair view (repair.sdc), for the derate that the engine's
# timing model leaves out: without it, the stage's hold cells and slew sizing met hold at the engines' inputs
# by the model alone, and flat timing missed by 1.6 ps at FF at u_eng2's clu_rsp_ready input (runs/pass10.rst)
set_clock_uncertainty -setup 27 [get_pins u_eng*/clk]
set_clock_uncertainty -hold 16 [get_pins u_eng*/clk]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_max_fanout 24 [current_design]
set block [ord::get_db_block]
set dir [file dirname $::env(OUTPUT)]
set script [info script]
set start [clock seconds]

proc extract {database spef} {
  exec env ECO_EXTRACT=$database ECO_SPEF=$spef openroad -no_init -exit -log [file rootname $spef]_extract.log $::script
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# Worst and total slack from the paths themselves: after netlist edits in the session, sta::worst_slack
# kept -1303.2 ps at SS where no path was worse than -36.8 ps.
proc slack_sum {corner kind} {
  set worst 1e9
  set total 0.0
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [format "worst %.1f ps, total %.1f ps" $worst $total]
}

# setup with scan_en low as sign-off reads func, hold with it free so that the shift paths count
proc report_eco {stage} {
  set_case_analysis 0 [get_ports scan_en]
  foreach corner {ss ff} {
    puts "report $stage setup $corner: [slack_sum $corner max]"
  }
  unset_case_analysis [get_ports scan_en]
  foreach corner {ss ff} {
    puts "report $stage hold $corner: [slack_sum $corner min]"
  }
  puts "report $stage electrical: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  puts "report $stage run time: [expr {[clock seconds] - $::start}] s"
}

# the masters before any change, so that new and resized cells can be found afterwards
proc masters_now {} {
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalizes the new and resized cells with every other cell locked, routes their nets again and saves the
# routed database as OUTPUT. Returns the number of changed cells.
proc route_changes {masters round output} {
  set changed {}
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      lappend held $inst
    }
  }
  if {![llength $changed]} {
    return 0
  }
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set nets {}
  foreach inst $changed {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "report eco round $round: [llength $changed] new or resized cells, [llength $nets] nets routed again"
  global_route -end_incremental -critical_nets_percentage 0 -allow_congestion
  global_connect

  # detailed route of the saved database, again while it stops with DRT-1231
  set prefix $::dir/5_3_eco$round
  write_db ${prefix}_placed.odb
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
      exec env ECO_ROUTE=${prefix}_placed.odb ECO_ROUTED=${prefix}_routed.odb ECO_DRC=${prefix}_drc.rpt \
        openroad -no_init -exit -log ${prefix}_route$attempt.log $::script
    } message options]
    if {!$failed} break
    set code [dict get $options -errorcode]
    if {$attempt > 3 || [lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 3} {
      error "eco detailed route: $message"
    }
    puts "report eco round $round route: attempt $attempt stopped with DRT-1231"
  }
  set stream [open ${prefix}_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  puts "report eco round $round route: $violations violations"
  if {$violations} {
    error "eco detailed route ended with $violations violations, see ${prefix}_drc.rpt"
  }
  file rename -force ${prefix}_routed.odb $output
  return [llength $changed]
}

# the cell of a name in the slow corner's library, for replace_cell
proc slow_cell {name} {
  foreach cell [get_lib_cells */$name] {
    if {[string match *_SS_* [get_name [get_property $cell library]]]} {
      return $cell
    }
  }
  error "no slow view of $name"
}

proc pin_slack {pin kind} {
  set slack [get_property [get_pins $pin] [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

if {[info exists ::env(ECO_ROUND2)]} {
  source flow/ila_top/eco_round2.tcl
  exit
}

# Round 1 repairs on the extracted parasitics of the routed database. The repair commands estimate every
# net again from placement as they start, so their figures are estimates and the extraction after the
# round gives the true ones: on the fifth build the round's last estimate was -13.4 ps at SS, and its
# extraction -48.9 ps, with 102 slew violations on nets that routing had taken longer than the estimate.
source flow/common/parasitics.tcl
estimate_parasitics -placement

# ECO_FROM_ROUND = N (2 to 5) continues a stage that stopped during round N: it starts from the saved
# database and extraction of round N-1, which must be newer than INPUT, and skips the rounds before N.
set first_round [expr {[info exists ::env(ECO_FROM_ROUND)] ? $::env(ECO_FROM_ROUND) : 1}]
if {$first_round != 1} {
  if {![string is integer -strict $first_round] || $first_round < 2 || $first_round > 5} {
    error "ECO_FROM_ROUND must be 2 to 5, not $first_round"
  }
  set previous $dir/5_3_eco[expr {$first_round - 1}]
  foreach file [list $previous.odb $previous.spef] {
    if {![file exists $file] || [file mtime $file] < [file mtime $::env(INPUT)]} {
      error "ECO_FROM_ROUND=$first_round: $file is missing or older than $::env(INPUT)"
    }
  }
  puts "report eco: continuing at round $first_round from $previous.odb"
}

# routed timing
extract $::env(INPUT) $dir/5_3_routed.spef
report_eco "routed"

# global routing follows every change from here
source flow/ila_top/routing_layers.tcl
if {$first_round == 1} {
  global_route -start_incremental
  set masters [masters_now]

  # No buffer goes beside the engines' output pins here any more. Such buffers (BUFx12f, 0.6 um from each pin
  # whose loads lay 30 um or more away and whose setup slack was under 20 ps) helped the fifth build at global
  # route, but on the ninth pass's build the 31 of them took round 1 from -70.7 ps to -150.8 ps at SS: the
  # incremental route gave the buffers' new nets to the issue logic wires whose delay the extraction put at
  # 221.6 ps to the first gate (u_eng2's iss_lookup_channel[0], runs/pass9.rst). The issue registers now sit
  # at the spine's middle (place.tcl), which shortens those nets instead.
  # insert_buffer legalizes each new buffer, which stops with signal 8 in Opendp::pointOffMacro unless the
  # detailed placer has run in the session: it runs once here with every cell locked, and moves nothing
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }

  # Repair on the extracted parasitics, with every change a new or resized cell, so that only its nets need
  # new wires. Setup is repaired by sizing alone, since its buffering stops on the routes that the incremental
  # global route loads from the saved guides (RSZ-0074 on the platform's gcd block).
  repair_design -slew_margin 0 -cap_margin 0
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 2 -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  unset_case_analysis [get_ports scan_en]
  # HB delay cells for hold only, as in cts.tcl
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin 4 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

  if {![route_changes $masters 1 $dir/5_3_eco1.odb]} {
    puts "report eco round 1: nothing to repair"
    file copy -force $::env(INPUT) $dir/5_3_eco1.odb
  }
  extract $dir/5_3_eco1.odb $dir/5_3_eco1.spef
  report_eco "eco round 1"
  set previous $dir/5_3_eco1
}

# Round 2 works on the extracted parasitics alone, in a session of its own that reads round 1's routed
# database (flow/ila_top/eco_round2.tcl). Its own extraction can show what its choices could not see, so the
# round repeats on its result while that extraction misses setup at SS, misses hold at SS or FF or holds a
# slew violation, up to round 5. On the ninth pass's build the loop stopped on setup alone and left hold at
# -116.2 ps (runs/pass9.rst). The last round's database is OUTPUT and its extraction 5_3_eco.spef.
set last_round 5
for {set round [expr {max(2, $first_round)}]} {$round <= $last_round} {incr round} {
  set failed [catch {
    exec env ECO_ROUND2=1 ECO_ROUND=$round INPUT=$previous.odb ECO_SPEF=$previous.spef OUTPUT=$dir/5_3_eco$round.odb \
      ECO_OUT_SPEF=$dir/5_3_eco$round.spef openroad -no_init -exit -threads $::env(THREADS) -log $dir/5_3_eco$round.log $script
  } message]
  set stream [open $dir/5_3_eco$round.log]
  set setup ""
  set hold_ss ""
  set hold_ff ""
  set slew ""
  set unchanged 0
  foreach line [split [read $stream] \n] {
    if {[string match "report *" $line]} {
      puts $line
    }
    regexp "^report eco round $round setup ss: worst (\\S+) ps" $line -> setup
    regexp "^report eco round $round hold ss: worst (\\S+) ps" $line -> hold_ss
    regexp "^report eco round $round hold ff: worst (\\S+) ps" $line -> hold_ff
    regexp "^report eco round $round electrical: (\\d+) slew" $line -> slew
    if {$line eq "report eco round $round: nothing to change"} {
      set unchanged 1
    }
  }
  close $stream
  if {$failed} {
    error "eco round $round: $message"
  }
  if {![string is double -strict $setup] || ![string is double -strict $hold_ss] || ![string is double -strict $hold_ff]
      || ![string is integer -strict $slew]} {
    error "eco round $round: no setup, hold or slew figure of its extraction in $dir/5_3_eco$round.log"
  }
  set previous $dir/5_3_eco$round
  if {($setup >= 0 && $hold_ss >= 0 && $hold_ff >= 0 && $slew == 0) || $unchanged} break
  if {$round == $last_round} {
    puts "report eco: round $round still reads setup $setup ps at SS, hold $hold_ss ps at SS and $hold_ff ps at FF, and $slew slew violations"
  }
}
file copy -force $previous.odb $::env(OUTPUT)
file copy -force $previous.spef $dir/5_3_eco.spef
