# Timing-driven global placement, electrical repair and setup repair
source flow/setup.tcl
open_stage $build_dir/pdn.odb
read_mode func
set_dont_use $dont_use

check_legal
set unconstrained [check_constraints pdn 1]
if {$unconstrained ne ""} { puts $unconstrained; error "check_setup reports unconstrained or unclocked paths" }

global_placement -timing_driven -density $place_density
write_db $build_dir/global.odb
stage_report global

estimate_parasitics -placement
repair_design
stage_report repaired

repair_timing -setup -repair_tns $repair_tns_percent
write_db $build_dir/repaired.odb
stage_report timing
