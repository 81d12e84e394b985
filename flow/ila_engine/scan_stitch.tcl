source flow/common/platform.tcl
set dir $::env(ENGINE_DIR)
read_db $dir/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set chains 4
set max_length 1200

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
puts "scan flops: $count"

# every SE pin must reach scan_en, through buffers only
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

# chains in x order of their scan_in pins
set pins {}
for {set k 0} {$k < $chains} {incr k} {
  lappend pins [list $k [[[$block findBTerm "scan_in\[$k\]"] getBBox] xMin]]
}
set order {}
foreach pin [lsort -integer -index 1 $pins] {
  lappend order [lindex $pin 0]
}

# each chain takes a strip of equal flop count, runs south along the strip's west half and
# comes back north along its east half, in bands of 8 rows crossed alternately west and east
set band 2160
proc serpentine {flops south} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $::band}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$south} {
    set keys [lreverse $keys]
  }
  set path {}
  set east 0
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {$east} {
      set row [lreverse $row]
    }
    lappend path {*}$row
    set east [expr {!$east}]
  }
  return $path
}

set by_x [lsort -integer -index 1 $flops]
set start 0
set tie_cells {}
set chain_file [open $dir/scan_chains.txt w]
for {set index 0} {$index < $chains} {incr index} {
  set k [lindex $order $index]
  set length [expr {($count - $start) / ($chains - $index)}]
  set strip [lrange $by_x $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set west [lrange $strip 0 [expr {$half - 1}]]
  set east [lrange $strip $half end]
  set path [concat [serpentine $west 1] [serpentine $east 0]]

  # scan_in gets its own input buffer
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

  # the port buffer on scan_out moves from the tie to the last flop
  set last [lindex $path end 0]
  if {[string match -nocase *sync* [$last getName]]} {
    error "chain $k ends on synchronizer flop [$last getName]"
  }
  set out_buffer [driver_of [[$block findBTerm "scan_out\[$k\]"] getNet]]
  if {$out_buffer eq "NULL" || ![string match BUF* [[[$out_buffer getInst] getMaster] getName]]} {
    error "scan_out\[$k\] has no port buffer"
  }
  set out_input [[$out_buffer getInst] findITerm A]
  set old [$out_input getNet]
  $out_input disconnect
  $out_input connect $net
  if {$old ne "NULL"} {
    set tie [driver_of $old]
    if {$tie ne "NULL"} {
      lappend tie_cells [$tie getInst]
    }
  }

  set note [expr {$length > $max_length ? " (over the limit of $max_length)" : ""}]
  set parity [expr {$length % 2 ? "inverted" : "true"}]
  puts "chain $k: $length flops$note, [format %.0f [um $wire]] um of scan wire, scan_in data leaves $parity"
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
write_db $dir/3_stitch.odb
