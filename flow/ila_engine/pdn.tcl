source flow/common/platform.tcl
set dir $::env(ENGINE_DIR)
read_db $dir/2_2_scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5, which are the engine's supply pins. A strap every 2.16 um,
# alternating VDD and VSS from 1.08 um, crosses both srams' M4 supply stripes.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.08 -starts_with POWER

# the sram clock and hold buffers gather along the pin edge, so one more pair runs there
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 17.28 -number_of_straps 1 -starts_with GROUND

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# srams: their M4 stripes meet the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The stacks from the M2 rails up to the three straps beside each sram's pin edge (17.28, 18.36 and
# 19.44 um) took M3 and M4 tracks every 0.54 um from the sram pins and their hold buffers.
# Only every fourth stack is kept there, one every 2.16 um on each strap.
set block [ord::get_db_block]
set stacks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMax]
  set x1 [expr {$x0 + [ord::microns_to_dbu 3.0]}]
  set y0 [expr {[$box yMin] - [ord::microns_to_dbu 0.675]}]
  set y1 [expr {[$box yMax] + [ord::microns_to_dbu 0.675]}]
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape xMin] < $x0 || [$shape xMax] > $x1 || [$shape yMin] < $y0 || [$shape yMax] > $y1} {
          continue
        }
        if {[$shape isVia]} {
          set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
          set part [regexp {^VIA(23|34|45)} [$via getName]]
        } else {
          set part [expr {[[$shape getTechLayer] getName] in {M3 M4} && [$shape getDY] < [ord::microns_to_dbu 0.1]}]
        }
        if {!$part} {
          continue
        }
        set row [expr {round(([$shape yMin] + [$shape yMax]) / 2.0 / [ord::microns_to_dbu 0.27])}]
        if {($row / 2) % 4} {
          lappend stacks $shape
        }
      }
    }
  }
}
foreach shape $stacks {
  odb::dbSBox_destroy $shape
}
puts "removed [llength $stacks] stack vias and pads beside the sram pin edges"

check_power_grid -net VDD
check_power_grid -net VSS
write_db $dir/2_3_pdn.odb
