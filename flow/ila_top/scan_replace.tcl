source flow/ila_top/libraries.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# SDFH has the pins of DFFHQN plus SE and SI: SE joins scan_en now, SI stays open until the chains are stitched
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "no scan flop for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "replaced $swapped flops by scan flops"

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "[$inst getName] has no scan flop"
  }
}

write_db $::env(OUTPUT)
