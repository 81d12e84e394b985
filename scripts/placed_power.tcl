# usage: DB=build/ila_top/3_place.odb ACTIVITY=activity.tcl OUT=power.tsv ENGINE_LEF=... ENGINE_LIB=...
#   openroad -no_init -exit scripts/placed_power.tcl
# Power of each of the top's cells on a placed database at TT, from placement parasitics and the activity of
# the sign-off command's gate-level workload run of the same netlist (ACTIVITY: the activity/activity.tcl that
# a `signoff run --only power` leaves in its output folder, which sets each pin's toggle rate and duty).
# The file has the columns of the sign-off run's power/instances.tsv (instance, cell, internal, switching,
# leakage, total, in W), so that scripts/grid_ir.tcl reads it with POWER_TSV. It is a diagnostic for the grid
# at placement: it has no clock tree and no hold cells, and the clock net is ideal.
foreach variable {DB ACTIVITY OUT ENGINE_LEF ENGINE_LIB} {
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# the cells' Liberty first, since the first library read sets the units of the SDC (ps and fF)
foreach vt {LVT RVT SLVT} {
  foreach {family date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_$date
  }
}
foreach sram {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$sram.lef
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_lef $::env(ENGINE_LEF)
read_liberty $::env(ENGINE_LIB)
read_db $::env(DB)
set ::clock_tree_built 0
read_sdc constraints/ila_top.func.sdc
source flow/common/parasitics.tcl
estimate_parasitics -placement
namespace eval ::so {}
source $::env(ACTIVITY)
if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
  error "$::env(ACTIVITY) sets no activity"
}
puts "report activity: [array size ::so::activity] pins and ports"

set scene [sta::cmd_scene]
set file [open $::env(OUT) w]
puts $file "instance\tcell\tinternal\tswitching\tleakage\ttotal"
set count 0
set sum 0.0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match ila_engine* $master] || [string match TAPCELL* $master]} continue
  set power [sta::instance_power $inst $scene]
  if {[llength $power] != 4} {
    error "instance_power of [get_full_name $inst] gave '$power'"
  }
  lassign $power internal switching leakage total
  puts $file [join [list [get_full_name $inst] $master $internal $switching $leakage $total] \t]
  set sum [expr {$sum + $total}]
  incr count
}
close $file
puts [format "report placed power: %d cells, %.3f mW at TT" $count [expr {1e3 * $sum}]]
if {$count == 0} {
  error "no cells"
}
