# usage: DB=engine.odb OUT=folder openroad -no_init -exit tests/cases/ir_map/uniform_drop.tcl
# every cell sees 5 mV on VDD and 1 mV on VSS, above the engine's 0.4% of 0.7 V
read_db $::env(DB)
set block [ord::get_db_block]
foreach {net voltage} {VDD 0.695 VSS 0.001} {
  set file [open $::env(OUT)/$net.voltage.csv w]
  puts $file "Instance,Terminal,Layer,X location,Y location,Voltage"
  if {$net eq "VDD"} {
    puts $file "source,VDD,M5,0.0000,0.0000,0.700000"
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $file [format "%s,%s,M1,%.4f,%.4f,%.6f" [$inst getName] $net [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] $voltage]
  }
  close $file
}
