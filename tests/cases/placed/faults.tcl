# deliberate faults for scripts/check_placed.tcl: two macros stacked, and one cell cut from VDD
set block [ord::get_db_block]
global_connect
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams $inst
  }
}
lassign [[lindex $rams 0] getLocation] x y
[lindex $rams 1] setPlacementStatus PLACED
[lindex $rams 1] setLocation $x $y

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} {
    [$inst findITerm VDD] disconnect
    break
  }
}
