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
check_power_grid -net VDD
check_power_grid -net VSS
write_db $dir/2_3_pdn.odb
