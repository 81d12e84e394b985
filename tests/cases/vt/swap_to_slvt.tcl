# usage: DB=placed.odb BAD=out.odb openroad -no_init -exit tests/cases/vt/swap_to_slvt.tcl
read_db $::env(DB)
set db [ord::get_db]
set swapped 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} name]} {
    set slvt [$db findMaster $name]
    if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
      incr swapped
    }
  }
}
puts "swapped $swapped of $cells cells to SLVT"
write_db $::env(BAD)
