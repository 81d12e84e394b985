source flow/common/platform.tcl
set dir $::env(ENGINE_DIR)
read_db $dir/2_1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# every flop becomes the scan flop of the same drive and vt. SDFH keeps D, CLK and QN,
# so only SE is new; it joins scan_en here and SI stays open until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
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

set left {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {$left ne ""} {
  error "flops without scan: [lrange $left 0 9]"
}

write_db $dir/2_2_scan.odb
