# Fill, supply connections, final database, DEF and netlist
source flow/setup.tcl
set report_dir $route_dir/reports
file mkdir $report_dir
open_stage $build_dir/eco.odb

filler_placement $fill_masters
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} { check_power_grid -net $net }

write_db $build_dir/final.odb
write_def $build_dir/final.def
# The netlist leaves out fill and taps, which have no logic.
write_verilog -remove_cells [concat $fill_masters $tap_master] $build_dir/final.v
stage_report final.placed
