# usage: DB=4_cts.odb BAD=out.odb openroad -no_init -exit tests/cases/clock_report/strip_tree.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]

# every buffer between the port and the first sinks goes, and the sinks move onto the port's net
set buffers {}
set sinks {}
set queue [list $port_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend buffers $inst
      lappend queue [$output getNet]
    } else {
      lappend sinks $term
    }
  }
}
foreach term $sinks {
  $term disconnect
  $term connect $port_net
}
foreach inst $buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && $net ne $port_net} {
    odb::dbNet_destroy $net
  }
}
puts "removed [llength $buffers] clock buffers, [llength $sinks] sinks on [$port_net getName]"
write_db $::env(BAD)
