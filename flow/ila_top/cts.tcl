source flow/ila_top/libraries.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC_FUNC)
source flow/common/parasitics.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_max_fanout 24 [current_design]
set block [ord::get_db_block]
set start [clock seconds]

# clock gates
# the packer's entry gates each clock about 160 registers through a tree of their own, which the builder balanced
# against the free registers 80 ps early at FF, and hold repair ran out of buffers (RSZ-0060 at 7,959).
# As in the engine, each gate is split into copies of 16 registers placed among them.
proc split_by_place {sinks groups} {
  if {$groups == 1} {
    return [list $sinks]
  }
  set points {}
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    lappend points [list $sink [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set low [expr {$groups / 2}]
  set cut [expr {[llength $points] * $low / $groups}]
  set first [lmap point [lrange $points 0 [expr {$cut - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $points $cut end] {lindex $point 0}]
  return [concat [split_by_place $first $low] [split_by_place $second [expr {$groups - $low}]]]
}

proc move_to_centre {inst sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $inst setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $inst setPlacementStatus PLACED
}

set gate_size 16
set gates 0
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks [lsearch -all -inline -not -exact [lmap term [$gated getITerms] {expr {[$term isInputSignal] ? $term : ""}}] ""]
  set groups [expr {([llength $sinks] + $gate_size - 1) / $gate_size}]
  if {$groups < 2} {
    continue
  }
  incr gates
  set parts [split_by_place $sinks $groups]
  move_to_centre $inst [lindex $parts 0]
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
    foreach term [$inst getITerms] {
      set name [[$term getMTerm] getName]
      if {$name ne "GCLK" && [$term getNet] ne "NULL"} {
        [$copy findITerm $name] connect [$term getNet]
      }
    }
    set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
    [$copy findITerm GCLK] connect $net
    foreach sink $part {
      $sink disconnect
      $sink connect $net
    }
    move_to_centre $copy $part
    incr copies
  }
}
puts "clock gates: $gates split into [expr {$gates + $copies}]"
detailed_placement

# clock tree
# The engines' clock pins and the top's registers share one trunk as far as the column of each engine pair,
# so that the variation on it cancels in every path between them. The trunk starts with a buffer beside the
# port and runs to the middle of the four columns, one buffer for each half and one for each column in the
# spine. Each column buffer drives three branches: a buffer for the pair of engine pins, which drives one buffer
# beside each pin, and the roots of the tree builder's trees for the column's free registers and for its clock
# gates. The builder builds only those roots and the gated nets (-clk_nets), because left with the engine pins
# on its net it put them on a macro tree of their own, and without the list it buffers the trunk again.
set clock_net [[$block findBTerm clk] getNet]
set engine_pins {}
set gate_pins {}
set register_pins {}
foreach term [$clock_net getITerms] {
  set master [[$term getInst] getMaster]
  if {[$master isBlock]} {
    lappend engine_pins $term
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $term
  } elseif {[$master isSequential]} {
    lappend register_pins $term
  } else {
    error "[[$term getInst] getName] ([$master getName]) on the clock port's net is no register, clock gate or engine"
  }
}

proc centre {terms} {
  set x 0
  set y 0
  foreach term $terms {
    set box [[$term getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]]
}

proc clock_buffer {name master location input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# columns by the x of the engine pins, which the north and south engine of a column share
set columns [dict create]
set spine_y 0
foreach term $engine_pins {
  set box [$term getBBox]
  dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $term
  incr spine_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set spine_y [expr {$spine_y / [llength $engine_pins]}]
set column_xs [lsort -integer [dict keys $columns]]
if {[llength $column_xs] != 4 || [llength $engine_pins] != 8} {
  error "expected eight engine clock pins in four columns, found [llength $engine_pins] in [llength $column_xs]"
}

# the top's sinks go to the nearest column
set column_sinks [dict create]
foreach kind {registers gates} pins [list $register_pins $gate_pins] {
  foreach term $pins {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest 0
    foreach column_x $column_xs {
      if {abs($x - $column_x) < abs($x - [lindex $column_xs $nearest])} {
        set nearest [lsearch $column_xs $column_x]
      }
    }
    dict lappend column_sinks $nearest,$kind $term
  }
}

# trunk
set port_box [[$block findBTerm clk] getBBox]
set trunk_port [clock_net clk_trunk_port]
clock_buffer clkbuf_trunk_port BUFx12_ASAP7_75t_L [list [$port_box xMax] [$port_box yMin]] $clock_net $trunk_port
set middle [expr {([lindex $column_xs 0] + [lindex $column_xs end]) / 2}]
# The port's buffer stands at the west edge, about 110 um from the middle. On that wire global routing gave
# 66.8 ps and 201 ps of slew at SS where the placement estimate on M5 gave 23.5 ps, so a repeater halfway
# splits it into two wires of a quarter of the delay each.
set trunk_repeat [clock_net clk_trunk_repeat]
clock_buffer clkbuf_trunk_repeat BUFx12_ASAP7_75t_L [list [expr {([$port_box xMax] + $middle) / 2}] $spine_y] \
  $trunk_port $trunk_repeat
set trunk_middle [clock_net clk_trunk_middle]
clock_buffer clkbuf_trunk_middle BUFx12_ASAP7_75t_L [list $middle $spine_y] $trunk_repeat $trunk_middle
set roots [dict create]
foreach side {west east} pair [list [lrange $column_xs 0 1] [lrange $column_xs 2 3]] {
  set side_net [clock_net clk_trunk_$side]
  clock_buffer clkbuf_trunk_$side BUFx12_ASAP7_75t_L [list [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}] $spine_y] \
    $trunk_middle $side_net
  foreach column_x $pair {
    set column [lsearch $column_xs $column_x]
    set column_net [clock_net clk_column$column]
    clock_buffer clkbuf_column$column BUFx12_ASAP7_75t_L [list $column_x $spine_y] $side_net $column_net

    # the pair of engine pins, each with a buffer of its own beside it
    # A single buffer for both pins drove 48 fF over 42 um and gave them 77 ps of slew at SS.
    set net [clock_net clk_column${column}_engines]
    dict set roots $column engines [clock_buffer clkbuf_column${column}_engines BUFx12_ASAP7_75t_L \
      [list $column_x $spine_y] $column_net $net]
    foreach term [dict get $columns $column_x] {
      set engine [[$term getInst] getName]
      set pin_net [clock_net clk_$engine]
      $term disconnect
      $term connect $pin_net
      set box [$term getBBox]
      clock_buffer clkbuf_$engine BUFx12_ASAP7_75t_L [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]] $net $pin_net
    }

    # the column's registers and clock gates, each on a root net of its own
    foreach kind {registers gates} {
      if {![dict exists $column_sinks $column,$kind]} {
        continue
      }
      set sinks [dict get $column_sinks $column,$kind]
      set net [clock_net clk_column${column}_$kind]
      foreach term $sinks {
        $term disconnect
        $term connect $net
      }
      dict set roots $column $kind [clock_buffer clkbuf_column${column}_$kind BUFx12_ASAP7_75t_L [centre $sinks] $column_net $net]
    }
  }
}
detailed_placement

set builder_nets {}
dict for {column branches} $roots {
  foreach kind {registers gates} {
    if {[dict exists $branches $kind]} {
      lappend builder_nets [[[[dict get $branches $kind] findITerm Y] getNet] getName]
    }
  }
}
# the names carry escaped brackets, so the builder gets them as one plain string
foreach term $gate_pins {
  lappend builder_nets [[[[$term getInst] findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -clk_nets [join $builder_nets " "]
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance
# The engines' flops (pin plus the midpoint of the slow view's min and max clock-tree path) and the free and
# gated registers of every column are brought to the latest of these branches at SS, with BUFx4 delay buffers
# ahead of the earlier branches' roots. They stand after the column buffer, so the trunk stays shared.
# The derates are set aside while the branches are measured, and the SDC is read again after.
proc tree_path {lib side} {
  set file [open $lib]
  set text [read $file]
  close $file
  set pattern {timing_type\s*:\s*SIDE_clock_tree_path\s*;[^\}]*?cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([0-9.eE+-]+)"}
  if {![regexp [string map [list SIDE $side] $pattern] $text -> value]} {
    return ""
  }
  return $value
}
# The provisional view has no clock-tree path, so with it the engines are balanced at their pins, and every
# figure at the engine pins is an estimate.
set engine_min [tree_path $::env(ENGINE_LIB_SLOW) min]
set engine_max [tree_path $::env(ENGINE_LIB_SLOW) max]
if {$engine_min eq "" || $engine_max eq ""} {
  puts "report engine clock tree path at SS: none in [file tail $::env(ENGINE_LIB_SLOW)], engines balanced at their pins"
  set engine_internal 0.0
} else {
  set engine_internal [expr {($engine_min + $engine_max) / 2.0}]
  puts [format "report engine clock tree path at SS: %.1f ps to %.1f ps, midpoint %.1f ps" $engine_min $engine_max $engine_internal]
}

proc leaves {root} {
  set found {}
  set queue [list [[$root findITerm Y] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
      if {$output eq "NULL"} {
        lappend found $term
      } elseif {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}

# late arrival at SS of every register and engine clock pin, by the pin's id in the database
proc arrivals {} {
  set found [dict create]
  foreach pin [concat [get_pins */CLK] [get_pins */clk]] {
    dict set found [[sta::sta_to_db_pin $pin] getId] [get_property $pin arrival_max_rise]
  }
  return $found
}

proc branch_arrival {root kind arrivals} {
  global engine_internal
  set sinks [leaves $root]
  set sum 0.0
  foreach term $sinks {
    set sum [expr {$sum + [dict get $arrivals [$term getId]]}]
  }
  set arrival [expr {$sum / [llength $sinks]}]
  return [expr {$kind eq "engines" ? $arrival + $engine_internal : $arrival}]
}

# The target is the latest branch of the first round and stays fixed, so a branch that overshoots does not move
# the others on. A branch more than 15 ps from it gains or loses delay buffers of about 25 ps. With half a buffer
# as the bound, a branch whose buffers were 27 ps each gained and lost one in turn.
proc add_delay {root index} {
  set input [$root findITerm A]
  set net [$input getNet]
  set delayed [clock_net clk_delay_$index]
  $input disconnect
  $input connect $delayed
  clock_buffer clkbuf_delay_$index BUFx4_ASAP7_75t_L [$root getLocation] $net $delayed
}

proc remove_delay {root} {
  set input [$root findITerm A]
  set delayed [$input getNet]
  foreach term [$delayed getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] && [string match clkbuf_delay_* [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      $input disconnect
      odb::dbNet_destroy $delayed
      $input connect $net
      return 1
    }
  }
  return 0
}

unset_timing_derate
set step 25.0
set delays 0
set removed 0
for {set round 0} {$round < 5} {incr round} {
  set pins [arrivals]
  set arrivals [dict create]
  dict for {column branches} $roots {
    dict for {kind root} $branches {
      dict set arrivals $column $kind [branch_arrival $root $kind $pins]
    }
    puts [format "report balance round %d column %d: %s" $round $column \
      [join [lmap {kind arrival} [dict get $arrivals $column] {format "%s %.1f ps" $kind $arrival}] ", "]]
  }
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}[concat {*}[lmap {column times} $arrivals {dict values $times}]]]
  }
  set changed 0
  dict for {column times} $arrivals {
    dict for {kind arrival} $times {
      set root [dict get $roots $column $kind]
      set error [expr {$target - $arrival}]
      set count [expr {$error > 0 ? int($error / $step + 0.4) : -int(-$error / $step + 0.4)}]
      for {} {$count > 0} {incr count -1} {
        add_delay $root $delays
        incr delays
        incr changed
      }
      for {} {$count < 0 && [remove_delay $root]} {incr count} {
        incr removed
        incr changed
      }
    }
  }
  if {$changed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "report balance: [expr {$delays - $removed}] delay buffers"
puts "clock tree: [expr {[clock seconds] - $start}] s"

# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_worst_slack -max
for {set index 0} {$index < 8} {incr index} {
  set pin [get_pins u_eng$index/clk]
  puts [format "report clock u_eng%d: pin %.1f ps late at SS, flops %.1f ps" $index [get_property $pin arrival_max_rise] \
    [expr {[get_property $pin arrival_max_rise] + $engine_internal}]]
}

# useful skew
# Between an engine and a register of top_issue or top_cfg the clock is shared only to the trunk's middle or
# half buffer, and the 5% derates on the rest took the first tree's margin (-22.7 ps from u_eng3's
# iss_lookup_channel into u_issue.pending, DR-28), while those registers' own outputs had 156 ps to spare.
# After electrical repair, a register that misses setup at SS or has less than the target gets up to three
# BUFx4 (about 25 ps each at SS, 13 ps at FF) ahead of its clock pin, as many as bring it to the target and
# as the paths from its own output can spare with the margin left. Registers on a port's path keep their
# clock, since the port budgets count from the registers' mean and sign-off holds such registers near it. Registers of one leaf net with the same
# count share the buffers. Setup repair follows, and hold repair takes the paths that the later clock shortens.
# On the second tree, one buffer at most, ahead of electrical repair, moved 5 registers and left 51 below
# 20 ps (-47.9 ps after repair).
proc useful_skew {buffer delay margin target most} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 5000 -endpoint_path_count 1 -slack_max $target] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set port_ends [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -corner ss -group_path_count 100000 \
      -endpoint_path_count 1] {
    dict set port_ends [get_full_name [get_property $path endpoint]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -corner ss -group_path_count 100000 \
      -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    set origin [get_full_name [get_property $path startpoint]]
    if {[regexp {^(.+)/CLK$} $origin -> name]} {
      dict set port_ends $name/D 1
    }
  }
  set groups [dict create]
  set skipped 0
  foreach entry $ends {
    lassign $entry end slack
    if {![regexp {^(.+)/D$} $end -> name]} continue
    set cell [get_cells -quiet $name]
    if {$cell eq "" || ![string match SDFH* [get_property $cell ref_name]]} continue
    set out [get_pins -quiet $name/QN]
    set clk [get_pins -quiet $name/CLK]
    if {$out eq "" || $clk eq "" || [dict exists $port_ends $end]} {
      incr skipped
      continue
    }
    set out_slack [get_property $out slack_max]
    set count [expr {min($most, int(ceil(($target - $slack) / $delay)), int(floor(($out_slack - $margin) / $delay)))}]
    if {$count < 1} {
      incr skipped
      continue
    }
    dict lappend groups [list [get_full_name [get_nets -of_objects $clk]] $count] $clk
  }
  set index 0
  set registers 0
  dict for {key pins} $groups {
    lassign $key net count
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -load_pins $pins -buffer_cell $buffer -buffer_name clkbuf_skew_$index -net_name clk_skew_$index
      incr index
    }
    incr registers [llength $pins]
  }
  puts "report useful skew: $registers registers behind $index buffers, $skipped registers below the target left as they are"
}

# repair against the built tree, at both corners
# Electrical and hold repair read the flow's view with scan_en free, so that the split clock gates' SE nets
# are buffered and the shift paths get their hold buffers. Setup is repaired on func as sign-off reads it:
# with scan_en free, the engines' scan_en pins (758.8 ps of setup in their view) missed by 567 ps and took
# the repair's effort.
read_sdc $::env(SDC_REPAIR)
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
useful_skew BUFx4_ASAP7_75t_L 25 10 20 3
estimate_parasitics -placement
puts "report func setup ss after useful skew: worst [format %.1f [sta::worst_slack -corner ss -max]] ps"
repair_timing -setup -setup_margin 10 -repair_tns 100
read_sdc $::env(SDC_REPAIR)
estimate_parasitics -placement

# hold misses before their repair, by endpoint pin and start
set misses [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set end [get_full_name [get_property $path endpoint]]
  set origin [get_full_name [get_property $path startpoint]]
  set pin [regsub {\[[0-9]+\]$} [lindex [split $end /] end] ""]
  set kind "[expr {[string match u_eng* $end] ? "engine " : ""}]$pin from [expr {[string match */* $origin] ? "registers" : "ports"}]"
  dict lappend misses $kind [get_property $path slack]
}
dict for {kind slacks} $misses {
  puts [format "report hold before repair, %s: %d endpoints, worst %.1f ps" $kind [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}

# The platform bars the HB delay cells (*xp*), which give 35 to 42 ps at FF in 0.102 um2 (HB4xp67) where
# BUFx2 gives 14 to 21 ps in 0.073 um2. With BUFx2 alone the 4,160 hold buffers of the first tree on the
# 155-row spine crowded 1,920 cells into the first 12 um of the spine, behind the pass-through bus's first
# stage, and global routing overflowed there alone (530 overflows). They are allowed for hold repair only.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
set before [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin 6 -max_buffer_percent 40
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
puts "report hold buffers: [expr {[llength [get_cells -quiet hold*]] - $before}]"
set hold_masters [dict create]
foreach cell [get_cells -quiet hold*] {
  dict incr hold_masters [get_property $cell ref_name]
}
puts "report hold buffers by cell: $hold_masters"
puts "repair: [expr {[clock seconds] - $start}] s"

# clock cells
# The packer's entry gates and their tree buffers stood 28 together beside the grid's M5 pair at about 81% local
# density, and detailed routing spent over an hour on one thread on that spot, so every tree cell keeps a site
# free on either side for pin access.
set tree_cells [concat [get_cells -quiet clkbuf*] [get_cells -quiet -filter "ref_name =~ ICG*" *]]
set_placement_padding -instances $tree_cells -left 1 -right 1
puts "report padded clock cells: [llength $tree_cells]"

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect
write_db $::env(OUTPUT)

# reports
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
puts "report cells $cells (taps left out)"
report_design_area

# slack by mode as sign-off reads it, each SDC read over the last
proc report_slack {mode} {
  foreach corner {ss ff} {
    foreach {check side} {setup max hold min} {
      puts "report $mode $check $corner: worst [format %.1f [sta::worst_slack -corner $corner -$side]] ps, total [format %.1f [sta::total_negative_slack -corner $corner -$side]] ps"
    }
  }
}

read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_slack func
foreach corner {ss ff} {
  report_clock_skew -corner $corner -digits 1
}
report_clock_latency -include_internal_latency -digits 1
report_checks -path_delay max -corner ss -group_path_count 3 -digits 1
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "report issue loop"
report_checks -path_delay max -corner ss -to [get_pins {u_issue.grant_*/D u_issue.*_granted*/D}] -digits 1

# slack through the engines' pins, from which their port budgets are derived
proc worst_through {option pins side corner} {
  set worst ""
  foreach path [find_timing_paths $option $pins -path_delay $side -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format "%.1f ps" $worst]}]
}
foreach {option ports} {
  -through {iss_lookup_valid iss_lookup_channel*} -through iss_cfg_valid -through {iss_req_valid iss_req_data*}
  -through {crd_* evt_*} -to {rst_n iss_grant_lookup iss_grant_cfg} -to {rsp_valid rsp_data*} -to {cfg_* tmo_hold}
  -to {clu_req_valid clu_req_data* clu_rsp_ready} -through {clu_req_ready clu_rsp_valid clu_rsp_data*}
} {
  set pins [get_pins [lmap port $ports {string cat "u_eng*/" $port}]]
  puts "report engine pins $ports: setup ss [worst_through $option $pins max ss], hold ff [worst_through $option $pins min ff]"
}

# shift, and the slew at the clock gates' test enables
read_sdc $::env(SDC_SHIFT)
estimate_parasitics -placement
report_slack shift
set worst 0
set over 0
set count 0
foreach pin [get_pins */SE] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    incr over [expr {$slew > 320}]
    incr count
  }
}
puts [format "report clock gate SE slew in shift: worst %.1f ps over %d pins, %d over 320 ps" $worst $count $over]
puts "run time: [expr {[clock seconds] - $start}] s"
