source flow/ila_top/libraries.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set first_chain 32
set chains 5
set max_length 1200

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# scan flops of the top and their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
puts "scan flops: $count"

# every SE pin must reach scan_en through buffers only
set enable_net [[$block findBTerm scan_en] getNet]
set loose 0
foreach flop $flops {
  set net [[[lindex $flop 0] findITerm SE] getNet]
  while {$net ne "NULL" && $net ne $enable_net} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net NULL
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    incr loose
  }
}
if {$loose} {
  error "$loose scan flops have SE off the scan_en tree"
}

# engine chains pass through: scan_in[4i+k] reaches pin scan_in[k] of u_eng<i>, and its scan_out[k] reaches scan_out[4i+k]
proc port_of {iterm direction} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next NULL
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {$direction eq "in" && [$other isOutputSignal]} {
        set next [[$inst findITerm A] getNet]
      }
      if {$direction eq "out" && [$other isInputSignal]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}
for {set engine 0} {$engine < 8} {incr engine} {
  set inst [$block findInst u_eng$engine]
  for {set k 0} {$k < 4} {incr k} {
    set chain [expr {4 * $engine + $k}]
    if {[port_of [$inst findITerm "scan_in\[$k\]"] in] ne "scan_in\[$chain\]"
        || [port_of [$inst findITerm "scan_out\[$k\]"] out] ne "scan_out\[$chain\]"} {
      error "chain $chain does not pass straight through u_eng$engine"
    }
  }
}

# the spine is cut into five bands of equal flop count, in the y order of the chains' scan_in pins.
# Each chain runs east through the lower half of its band and back west through the upper half,
# in columns crossed alternately north and south, so that both ends lie near the scan pins on the west edge.
set column [ord::microns_to_dbu 4.32]
proc serpentine {flops east} {
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop 1] / $::column}] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if {!$east} {
    set keys [lreverse $keys]
  }
  set path {}
  set north 1
  foreach key $keys {
    set cells [lsort -integer -index 2 [dict get $columns $key]]
    if {!$north} {
      set cells [lreverse $cells]
    }
    lappend path {*}$cells
    set north [expr {!$north}]
  }
  return $path
}

set pins {}
for {set k $first_chain} {$k < $first_chain + $chains} {incr k} {
  lappend pins [list $k [[[$block findBTerm "scan_in\[$k\]"] getBBox] yMin]]
}
set order {}
foreach pin [lsort -integer -index 1 $pins] {
  lappend order [lindex $pin 0]
}

set by_y [lsort -integer -index 2 $flops]
set start 0
set tie_cells {}
set chain_file [open [file dirname $::env(OUTPUT)]/scan_chains.txt w]
for {set index 0} {$index < $chains} {incr index} {
  set k [lindex $order $index]
  set length [expr {($count - $start) / ($chains - $index)}]
  set band [lrange $by_y $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set path [concat [serpentine [lrange $band 0 [expr {$half - 1}]] 1] [serpentine [lrange $band $half end] 0]]

  # the synchronizer's flops never end a chain
  set last [expr {[llength $path] - 1}]
  while {[string match -nocase *sync* [[lindex $path $last 0] getName]]} {
    incr last -1
  }
  set path [concat [lreplace $path $last $last] [list [lindex $path $last]]]

  # scan_in gets its own input buffer, since the port drove nothing until now
  set in_net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set first [lindex $path 0]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$k"]
  set net [odb::dbNet_create $block "scan_in_buffered_$k"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [lindex $first 1] [lindex $first 2]
  $buffer setPlacementStatus PLACED

  # SI of each flop joins QN of the one before, so the chain inverts at every stage
  set wire 0
  set previous [list $buffer [lindex $first 1] [lindex $first 2]]
  foreach flop $path {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    set wire [expr {$wire + abs([lindex $flop 1] - [lindex $previous 1]) + abs([lindex $flop 2] - [lindex $previous 2])}]
    set previous $flop
    puts $chain_file "$k [$inst getName]"
  }

  # scan_out leaves the tie cell for an output buffer of its own on the last flop
  set out_term [$block findBTerm "scan_out\[$k\]"]
  set old [$out_term getNet]
  if {$old ne "NULL"} {
    set tie [driver_of $old]
    if {$tie ne "NULL"} {
      lappend tie_cells [$tie getInst]
    }
    $out_term disconnect
  }
  set out_net [odb::dbNet_create $block "scan_out_port_$k"]
  $out_term connect $out_net
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  lassign [lindex $path end] -> x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set note [expr {$length > $max_length ? " (over the limit of $max_length)" : ""}]
  set parity [expr {$length % 2 ? "inverted" : "true"}]
  puts "chain $k: $length flops$note, [format %.0f [ord::dbu_to_microns $wire]] um of scan wire, scan_in data leaves $parity"
  if {$length > $max_length} {
    error "chain $k holds $length flops, over $max_length"
  }
}
close $chain_file

# tie cells left without loads
foreach tie [lsort -unique $tie_cells] {
  set loads 0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {!$loads} {
        odb::dbNet_destroy $net
      }
    }
  }
  if {!$loads} {
    odb::dbInst_destroy $tie
  }
}

detailed_placement
check_placement -verbose
global_connect
write_db $::env(OUTPUT)
