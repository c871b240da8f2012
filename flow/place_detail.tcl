# Scan stitching and detailed placement
source flow/setup.tcl
source flow/scan_stitch.tcl
open_stage $build_dir/repaired.odb
read_mode func
set_dont_use $dont_use

set chains [stitch_chains $scan_chains_clk $scan_chain_hclk]
foreach chain $chains { puts "scan chain [join $chain { }]" }
write_db $build_dir/stitched.odb

# Ports get their own buffers once the scan ports are wired, then the new nets are repaired.
# rst_n gets no port buffer, because its bound into the reset synchronizer has no room for one: run 014
# missed the bound by 35.5 ps, 19 ps of it in that buffer.
estimate_parasitics -placement
set_dont_touch [get_nets rst_n]
buffer_ports -inputs -outputs
unset_dont_touch [get_nets rst_n]
repair_design
detailed_placement
check_placement -verbose
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
stage_report placed
set unconstrained [check_constraints placed]
if {$unconstrained ne ""} { puts $unconstrained; error "check_setup reports unconstrained or unclocked paths" }
