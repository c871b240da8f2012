# Power grid: M1 and M2 rails, M5 and M6 mesh, M7, M8 and M9 straps, supply pins on M9
source flow/setup.tcl
open_stage $build_dir/scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$pdn_m5
add_pdn_stripe -grid core -layer M6 {*}$pdn_m6
add_pdn_stripe -grid core -layer M7 {*}$pdn_m7
add_pdn_stripe -grid core -layer M8 {*}$pdn_m8
add_pdn_stripe -grid core -layer M9 {*}$pdn_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $pdn_cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_cut_pitch_m8_m9

# SRAMs: M5 straps over each macro reach its M4 pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 {*}$pdn_macro_m5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
global_connect

foreach net {VDD VSS} { check_power_grid -net $net }
write_db $build_dir/pdn.odb
