# Timing ECO: the swap list of flow/eco.tcl applied to the routed database as it was written
source flow/setup.tcl
source flow/clock_report.tcl
set report_dir $route_dir/reports
open_stage $build_dir/routed.odb
set db [ord::get_db]
set block [ord::get_db_block]

set handle [open $route_dir/eco.swaps]
set swapped 0
foreach line [split [read $handle] "\n"] {
    if {$line eq ""} continue
    lassign $line name before after
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $before} { error "eco apply: $name is not a $before in the routed database" }
    $inst swapMaster [$db findMaster $after]
    incr swapped
}
close $handle
puts "eco apply: $swapped cells swapped"
write_db $build_dir/eco.odb

# Timing of the written database, on its own extraction
load_fast_corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $route_dir/eco.after.spef
foreach scene {ss ff} { read_spef -corner $scene $route_dir/eco.after.spef }
set ::clock_tree_built 1
read_mode func
report_clock_tree eco.after
stage_report eco.after
