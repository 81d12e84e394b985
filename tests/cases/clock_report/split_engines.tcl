# usage: DB=4_cts.odb BAD=out.odb openroad -no_init -exit tests/cases/clock_report/split_engines.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]

# the engine pins get a branch of their own from the port, as before the shared trunk
set net [odb::dbNet_create $block clk_engines_apart]
$net setSigType CLOCK
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_engines_apart]
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $net
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set term [$inst findITerm clk]
    $term disconnect
    $term connect $net
    incr moved
  }
}
set box [[lindex [$port_net getBTerms] 0] getBBox]
$buffer setLocation [$box xMax] [$box yMin]
$buffer setPlacementStatus PLACED
puts "moved $moved engine clock pins onto [$net getName]"
write_db $::env(BAD)
