# usage: DB=top.odb BAD=out.odb openroad -no_init -exit tests/cases/utilization/spine_181_rows.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

# spine edges from the engine rows
set south_top ""
set north_bottom ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $middle && ($south_top eq "" || [$box yMax] > $south_top)} {
    set south_top [$box yMax]
  }
  if {[$box yMin] >= $middle && ($north_bottom eq "" || [$box yMin] < $north_bottom)} {
    set north_bottom [$box yMin]
  }
}

# the north row of engines, every cell above the spine and the die edge move up until the spine has 181 rows
set shift [expr {181 * round(0.27 * $dbu) - ($north_bottom - $south_top)}]
# fixed and firm instances are unlocked for the move and locked again
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {$y >= $north_bottom} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
    $inst setPlacementStatus $status
  }
}
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $shift}]]
puts [format "spine of %d rows, north row moved by %.3f um" [expr {($north_bottom + $shift - $south_top) / round(0.27 * $dbu)}] [expr {double($shift) / $dbu}]]
write_db $::env(BAD)
