# usage: DB=placed.odb BAD=out.odb openroad -no_init -exit tests/cases/utilization/add_cells.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set core [$block getCoreArea]
set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(ceil(0.1 * [$core dx] * [$core dy] / $cell_area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master "extra_$index"
}
puts "added $count cells of [$master getName], 10% of the core"
write_db $::env(BAD)
