# Round 2 and later of the top's ECO stage, sourced by eco.tcl in a session of its own (ECO_ROUND2, round
# number ECO_ROUND), which has read the previous round's routed database (INPUT), the libraries and the func
# SDC. It reads the previous round's extraction (ECO_SPEF) and changes only what that extraction shows,
# checking each change on the same parasitics, without the repair commands, which estimate every net again
# from placement. It saves OUTPUT and its extraction (ECO_OUT_SPEF). The changes, in order:
# - SLVT cells along each path that misses setup;
# - a delay cell on the clock pin of a register whose setup misses and whose outputs have room (useful skew),
#   with the register that its outputs reach delayed too where they bind;
# - a faster delay cell for a skewed register whose D misses hold;
# - a chain of hold cells on the worst hold path of each endpoint that misses hold;
# - SLVT cells again, for what still misses setup;
# - a faster hold cell on a missing setup path where hold allows it;
# - a stronger driver on each net over the slew limit, or a repeater where none serves.
# New nets have no parasitics until the round's extraction, so each change keeps a margin.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 2}]
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
source flow/ila_top/routing_layers.tcl
global_route -start_incremental
set masters [masters_now]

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
report_eco "eco round $round start"

set setup_target 3.0
set hold_target 5.0
set slew_target 250.0

# Registers on port paths keep their clock: sign-off holds them within 30 ps of the mean arrival.
set_case_analysis 0 [get_ports scan_en]
set port_registers [dict create]
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -corner ss -group_path_count 100000 \
    -endpoint_path_count 1] {
  regexp {^(.+)/[^/]+$} [get_full_name [get_property $path endpoint]] -> name
  dict set port_registers $name 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -corner ss -group_path_count 100000 \
    -endpoint_path_count 100000 -unique_paths_to_endpoint] {
  regexp {^(.+)/[^/]+$} [get_full_name [get_property $path startpoint]] -> name
  dict set port_registers $name 1
}

# A delay cell between a register's clock pin and its leaf net, the fastest of these that brings its D to
# the target without taking its outputs below the target and a margin. The cell goes if none helps.
# The new clock stub has no parasitics while the cell is chosen, so the extraction delays both edges by more
# than the choice saw: with no margin on the outputs' side, three paths out of skewed registers read -2.9 ps
# to -1.1 ps on the round's own extraction (runs/top_pass5.rst).
set output_margin 5.0
set delay_cells {BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
set skewed [dict create]
proc skew_register {name target} {
  set d0 [pin_slack $name/D max]
  set q0 [pin_slack $name/QN max]
  set best_score [expr {min(min($d0, $target), $q0 - $::output_margin)}]
  set clk [get_pins $name/CLK]
  set old_net [get_nets -of_objects $clk]
  set index [dict size $::skewed]
  insert_buffer -load_pins $clk -buffer_cell [lindex $::delay_cells 0] -buffer_name clkbuf_eco${::round}_$index \
    -net_name clk_eco${::round}_$index
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clk] -filter "direction == output"]]
  set best ""
  foreach cell $::delay_cells {
    replace_cell $buffer [slow_cell $cell]
    set d [pin_slack $name/D max]
    set score [expr {min(min($d, $target), [pin_slack $name/QN max] - $::output_margin)}]
    if {$score > $best_score + 0.1} {
      set best $cell
      set best_score $score
    }
    if {$d >= $target} break
  }
  if {$best eq ""} {
    # back to the leaf net
    set inst [sta::sta_to_db_inst $buffer]
    set net [[$inst findITerm Y] getNet]
    set iterm [sta::sta_to_db_pin $clk]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $old_net]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    return 0
  }
  replace_cell $buffer [slow_cell $best]
  dict lappend ::skewed $name [list [get_full_name $buffer] $best]
  puts [format "report eco skew: %s D %.1f, QN %.1f -> D %.1f, QN %.1f behind %s" $name $d0 $q0 \
    [pin_slack $name/D max] [pin_slack $name/QN max] $best]
  return 1
}

proc register_of {pin} {
  if {[regexp {^(.+)/(D|SI)$} $pin -> name] && [string match SDFH* [get_property [get_cells $name] ref_name]]} {
    return $name
  }
  return ""
}

# the paths are read before any change, since a change leaves the path objects invalid
proc missing_ends {} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max 0] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
      [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]]
  }
  return $ends
}
# SLVT along the worst path of each endpoint that misses setup at SS (scan_en low), one cell at a time from
# the endpoint back, while the path misses the setup target. A swap is kept where it gains at least 0.1 ps at
# the endpoint and leaves the cell's output no less hold than it had or the hold target, read with scan_en
# low: these cells lie on functional paths, and the scan paths run from each flop's output straight to the
# next one's scan input. An SLVT cell has its LVT or RVT twin's footprint and pins, so the swap needs no
# placement or routing. It runs ahead of useful skew, which costs hold, and again after the hold cells below,
# for the endpoints that skew cannot serve (clock gates' enables, registers on port paths, registers whose
# outputs bind) and those that the hold cells took below the target. On the ninth pass's build, rounds 2 to
# 4 had no change for those, and sign-off missed setup by 4.951 ps at a clock gate's enable in u_rxparse
# (runs/pass9.rst).
proc swap_to_slvt {when} {
  set swapped 0
  foreach end [missing_ends] {
    lassign $end end_pin slack points
    if {[pin_slack $end_pin max] >= $::setup_target} continue
    foreach pin_name [lreverse $points] {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq "" || [get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      set cell [get_property $inst ref_name]
      if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $cell -> base vt] || [string match SDFH* $base] || [string match ICG* $base]} continue
      if {[get_lib_cells -quiet */${base}_ASAP7_75t_SL] eq ""} continue
      set before [pin_slack $end_pin max]
      set hold_before [pin_slack $pin_name min]
      replace_cell $inst [slow_cell ${base}_ASAP7_75t_SL]
      if {[pin_slack $end_pin max] < $before + 0.1 || [pin_slack $pin_name min] < min($hold_before, $::hold_target)} {
        replace_cell $inst [slow_cell $cell]
        continue
      }
      puts [format "report eco vt %s: %s %s -> SLVT, %s %.1f -> %.1f ps" $when [get_full_name $inst] $cell $end_pin \
        $before [pin_slack $end_pin max]]
      incr swapped
      if {[pin_slack $end_pin max] >= $::setup_target} break
    }
  }
  puts "report eco vt $when: $swapped cells to SLVT"
  return $swapped
}
set swapped [swap_to_slvt before]

for {set pass 1} {$pass <= 4} {incr pass} {
  set moved 0
  foreach end [missing_ends] {
    lassign $end end_pin slack
    set name [register_of $end_pin]
    if {$name eq "" || [dict exists $port_registers $name]} continue
    set need [expr {$setup_target - $slack}]
    incr moved [skew_register $name $setup_target]
    # where the register's outputs bind, the register that they reach moves first in the next pass
    if {[pin_slack $name/D max] < 0} {
      set out [find_timing_paths -through [get_pins $name/QN] -path_delay max -corner ss]
      set next [register_of [get_full_name [get_property $out endpoint]]]
      if {$next ne "" && ![dict exists $port_registers $next]} {
        incr moved [skew_register $next [expr {[get_property $out slack] + $need}]]
      }
    }
  }
  puts "report eco skew pass $pass: $moved delay cells"
  if {!$moved} break
}

# Hold with scan_en free: a register behind a delay cell of this round or an earlier one whose D misses hold
# takes the next faster delay cell while that gains hold, whatever it costs its D's setup, which the SLVT
# swaps after the hold cells then serve. On the ninth pass's build, registers skewed in rounds 2 to 4 ended with their D up to
# 57.6 ps short of hold, where only a round's own registers had been stepped back (runs/pass9.rst).
unset_case_analysis [get_ports scan_en]
set stepped 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_eco* [$inst getName]]} continue
  set cell [[$inst getMaster] getName]
  set position [lsearch -exact $delay_cells $cell]
  if {$position <= 0} continue
  set names {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend names [[$iterm getInst] getName]
    }
  }
  if {[llength $names] != 1} continue
  set name [lindex $names 0]
  set buffer [get_cells [$inst getName]]
  while {[pin_slack $name/D min] < $hold_target && $position > 0} {
    set before [pin_slack $name/D min]
    replace_cell $buffer [slow_cell [lindex $delay_cells [expr {$position - 1}]]]
    if {[pin_slack $name/D min] <= $before} {
      replace_cell $buffer [slow_cell [lindex $delay_cells $position]]
      break
    }
    incr position -1
    incr stepped
    puts [format "report eco skew: %s back to %s for hold, D hold %.1f -> %.1f ps, setup %.1f ps" $name \
      [lindex $delay_cells $position] $before [pin_slack $name/D min] [pin_slack $name/D max]]
  }
}
puts "report eco skew: $stepped delay cells stepped back for hold"

# Then every endpoint that misses hold gets a chain of hold cells on its worst hold path, the smallest that
# brings it to the target: the scan inputs and scan enables of skewed registers above all, of this round or an
# earlier one. On the ninth pass's build one hold cell per scan input was the limit, and the registers that
# rounds 2 to 4 had delayed by up to 190 ps ended with their scan inputs 64 ps short behind an HB4xp67
# (runs/pass9.rst). The chain goes in front of the input pin on the path nearest the endpoint whose setup
# slack, read with scan_en free (no better than with it low), covers the missing hold and the setup target,
# else in front of the pin with the most setup slack: a skewed register's D has its long paths too, and a
# trial with the chain at the D pin gave up at the setup target with up to 38.6 ps of hold still missing. It
# grows at that pin, up to six cells, until the worst hold path through the pin meets the target, and each step
# keeps the pin's setup slack at the setup target or steps back and stops there; a new cell that takes the pin
# below it even at the smallest size comes out again. (Guarded only ahead of each new cell, the chain put two
# HB1xp67 cells, 50 ps, on u_issue.room_after[1]'s longest path in a trial on the ninth pass's build.) A
# register with many short paths into its D needs a chain on several of them: an endpoint is taken up to eight times, each time on its
# worst hold path of the moment. (Grown until the endpoint itself met the target, a chain on one branch took
# six cells while another branch held the endpoint back, 18 cells for 28 ps on u_issue.room_after[14].)
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_chain 6
set hold_attempts 8
set hold_count 0
set hold_ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set pin_name [get_full_name [get_property $path endpoint]]
  if {[lsearch -exact $hold_ends $pin_name] < 0} {
    lappend hold_ends $pin_name
  }
}

# the input pins of cells on an endpoint's worst hold path, from the endpoint back to the start
proc hold_path_pins {pin_name} {
  set path [find_timing_paths -to [get_pins $pin_name] -path_delay min]
  set pins {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    if {[regexp {/CLK$} $name] || [[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]} continue
    set pins [linsert $pins 0 $name]
  }
  if {[lsearch -exact $pins $pin_name] < 0} {
    set pins [linsert $pins 0 $pin_name]
  }
  return $pins
}

set hold_left {}
foreach pin_name $hold_ends {
  if {[get_pins -quiet $pin_name] eq ""} {
    puts "report eco hold: $pin_name is a port, left as it is"
    lappend hold_left $pin_name
    continue
  }
  set before [pin_slack $pin_name min]
  set added 0
  set last ""
  set places {}
  for {set attempt 1} {$attempt <= $hold_attempts && [pin_slack $pin_name min] < $hold_target} {incr attempt} {
    set need [expr {$hold_target - [pin_slack $pin_name min]}]
    set place ""
    set best_name ""
    set best_slack -1e9
    foreach candidate [hold_path_pins $pin_name] {
      set slack [pin_slack $candidate max]
      if {$slack >= $need + $setup_target} {
        set place $candidate
        break
      }
      if {$slack > $best_slack} {
        set best_name $candidate
        set best_slack $slack
      }
    }
    if {$place eq ""} {
      set place $best_name
    }
    if {$place eq ""} break
    set load [get_pins $place]
    set grown 0
    while {[pin_slack $place min] < $hold_target && $grown < $hold_chain && [pin_slack $place max] >= $setup_target + 5.0} {
      insert_buffer -load_pins $load -buffer_cell [lindex $hold_cells 0] -buffer_name hold_eco${round}_$hold_count \
        -net_name hold_eco${round}_net_$hold_count
      set hold [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]]
      incr hold_count
      if {[pin_slack $place max] < $setup_target} {
        # even the smallest cell takes the pin below the setup target: out again
        set inst [sta::sta_to_db_inst $hold]
        set out_net [[$inst findITerm Y] getNet]
        set in_net [[$inst findITerm A] getNet]
        set iterm [sta::sta_to_db_pin $load]
        $iterm disconnect
        $iterm connect $in_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        break
      }
      incr added
      incr grown
      set last HB1xp67_ASAP7_75t_L
      foreach cell [lrange $hold_cells 1 end] {
        if {[pin_slack $place min] >= $hold_target} break
        replace_cell $hold [slow_cell $cell]
        if {[pin_slack $place max] < $setup_target} {
          replace_cell $hold [slow_cell $last]
          break
        }
        set last $cell
      }
    }
    lappend places $place
  }
  set after [pin_slack $pin_name min]
  puts [format "report eco hold: %s %.1f -> %.1f ps behind %d hold cells at %s, the last %s" $pin_name $before $after \
    $added [join $places ", "] $last]
  if {$after < $hold_target} {
    lappend hold_left $pin_name
  }
}
puts "report eco hold: [llength $hold_ends] endpoints missed, [llength $hold_left] still under $hold_target ps"

set_case_analysis 0 [get_ports scan_en]
incr swapped [swap_to_slvt after]

# A hold cell on a missing setup path gives way to the next faster one while the path's hold allows.
set_case_analysis 0 [get_ports scan_en]
set faster 0
foreach end [missing_ends] {
  foreach pin_name [lindex $end 2] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    if {![regexp {^HB([2-4])xp67_ASAP7_75t_(L|R|SL)$} $cell -> size vt]} continue
    unset_case_analysis [get_ports scan_en]
    while {$size > 1} {
      replace_cell $inst [slow_cell HB[expr {$size - 1}]xp67_ASAP7_75t_$vt]
      if {[pin_slack [get_full_name $pin] min] < $hold_target} {
        replace_cell $inst [slow_cell HB${size}xp67_ASAP7_75t_$vt]
        break
      }
      incr size -1
    }
    set_case_analysis 0 [get_ports scan_en]
    if {"HB${size}xp67_ASAP7_75t_$vt" ne $cell} {
      puts "report eco hold cell: [get_full_name $inst] $cell -> HB${size}xp67_ASAP7_75t_$vt"
      incr faster
    }
  }
}

# A stronger inverter or buffer of the same kind on each net over the slew limit, the first that brings
# every pin of the net below the target; its input net is held to the limit too.
with_output_to_variable violators {report_check_types -max_slew -violators}
set drivers {}
foreach line [split $violators \n] {
  if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver ne "" && [lsearch -exact $drivers [get_full_name $driver]] < 0} {
      lappend drivers [get_full_name $driver]
    }
  }
}
# slew at the net's cell pins; the engines' pins have no limit in their views
proc net_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net] {
    if {[[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set sized 0
set repeaters 0
foreach driver_name $drivers {
  set driver [get_pins $driver_name]
  set inst [get_cells -of_objects $driver]
  set cell [get_property $inst ref_name]
  set net [get_nets -of_objects $driver]
  set before [net_slew $net]
  set chosen $cell
  set repeat 1
  if {[[sta::sta_to_db_inst $inst] isBlock]} {
    # An engine's output pin cannot be sized, so its net gets a repeater at once, placed from the pin and not
    # from the engine's origin. On the eleventh pass's build u_eng6's scan_out[2] reached the west end's
    # output buffer at 320.8 ps, over the limit, and every round had left it.
    set cell BUFx4_ASAP7_75t_R
    set box [[sta::sta_to_db_pin $driver] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    if {![regexp {^(INV|BUF)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $cell -> kind drive suffix vt]} {
      puts "report eco slew: [get_full_name $inst] ($cell) left as it is"
      continue
    }
    lassign [[sta::sta_to_db_inst $inst] getLocation] driver_x driver_y
    set input_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
    set options {}
    foreach option [get_lib_cells */${kind}x*_ASAP7_75t_$vt] {
      set name [get_name $option]
      if {[regexp "^${kind}x(\[0-9\]+)f?_ASAP7_75t_$vt\$" $name -> size] && $size > $drive && [lsearch $options $name] < 0} {
        lappend options $name
      }
    }
    set options [lsort -command {apply {{a b} {
      regexp {x([0-9]+)} $a -> x; regexp {x([0-9]+)} $b -> y; expr {$x - $y}
    }}} $options]
    foreach option $options {
      replace_cell $inst [slow_cell $option]
      if {[net_slew $net] <= $slew_target && [net_slew $input_net] <= 300.0} {
        set chosen $option
        break
      }
    }
    if {$chosen eq $cell} {
      replace_cell $inst [slow_cell $cell]
    } else {
      set repeat 0
    }
  }
  if {$repeat} {
    # No stronger driver serves a long net, such as a pin buffer's 151 um to the issue logic on the seventh
    # build (369 ps at its load): a repeater of the driver's cell (a BUFx4 behind an engine's pin) halfway
    # from the driver to its loads' centre takes them over.
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $loads]
    set x [ord::dbu_to_microns [expr {round(($driver_x + $sum_x / $count) / 2.0)}]]
    set y [ord::dbu_to_microns [expr {round(($driver_y + $sum_y / $count) / 2.0)}]]
    insert_buffer -load_pins $loads -buffer_cell $cell -location [list $x $y] \
      -buffer_name slewbuf_eco${round}_$repeaters -net_name slewbuf_eco${round}_net_$repeaters
    # insert_buffer appends a number to the name that it is given, so the repeater is found as the loads' driver
    set repeater [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]
    set after [net_slew [get_nets -of_objects [get_pins -of_objects $repeater -filter "direction == output"]]]
    puts [format "report eco slew: %s (%s) at %.1f ps, repeater %s at (%.1f, %.1f): %.1f ps on the driver's net, %.1f ps on the repeater's" \
      [get_full_name $inst] $cell $before [get_full_name $repeater] $x $y [net_slew $net] $after]
    incr repeaters
    continue
  }
  puts [format "report eco slew: %s %s -> %s, %.1f -> %.1f ps" [get_full_name $inst] $cell $chosen $before [net_slew $net]]
  incr sized
}
unset_case_analysis [get_ports scan_en]
puts "report eco round $round changes: [dict size $skewed] registers skewed, $stepped delay cells stepped back, $swapped cells to SLVT, $hold_count hold cells, $faster faster hold cells, $sized drivers sized, $repeaters repeaters"
report_eco "eco round $round estimate"
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner ss -group_path_count 40 -endpoint_path_count 1 -slack_max 0 -format end -digits 1
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -violators
if {[info exists ::env(ECO_TRIAL)]} {
  return
}

if {![route_changes $masters $round $::env(OUTPUT)]} {
  puts "report eco round $round: nothing to change"
  file copy -force $::env(INPUT) $::env(OUTPUT)
}

# timing after the ECO, from the saved database
extract $::env(OUTPUT) $::env(ECO_OUT_SPEF)
report_eco "eco round $round"
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner ss -group_path_count 3 -digits 1
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1
