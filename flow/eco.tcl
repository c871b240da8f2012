# Timing ECO on the routed database: repair on extracted parasitics, new and resized cells legalized with
# every other cell locked, then the detailed route again from the updated guides.
#
# Only the wires of changed nets were destroyed in the first trials, on the routed database of run 012:
# with setup and electrical repair the router crashed (checkConnectivity break), and with hold repair
# alone it stood at 1,368,965 markers 30% into its first pass (runs/013). Here every signal wire is
# destroyed and the router starts again from the guides, which incremental global route keeps current.
source flow/setup.tcl
source flow/clock_report.tcl
set report_dir $route_dir/reports
file mkdir $report_dir
open_stage $build_dir/routed.odb
load_fast_corner
set block [ord::get_db_block]
if {![grt::have_routes]} { error "$build_dir/routed.odb holds no global route guides" }

proc extract {stem} {
    global platform route_dir
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $route_dir/$stem.spef
    foreach scene {ss ff} { read_spef -corner $scene $route_dir/$stem.spef }
}

# Parasitics ahead of the constraints, so the budgets take the register nearest the mean arrival
extract eco.before
set ::clock_tree_built 1
read_mode func
set_dont_use $dont_use
unset_dont_use [get_lib_cells $hold_cells]
report_clock_tree eco.before
stage_report eco.before

# Cells and masters before the repair
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
repair_timing -hold -hold_margin $eco_hold_margin

# New and resized cells move; every other cell is locked while they are legalized.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/eco.groute.rpt

set nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr nets }
}
puts "eco: wires of $nets nets removed"
detailed_route -output_drc $report_dir/eco.drc.rpt -droute_end_iter $drt_route_iterations -verbose 1
write_db $build_dir/eco.odb

set violations [router_markers $report_dir/eco.drc.rpt]
puts "eco detailed route: $violations violations"
set handle [open $report_dir/eco.summary.rpt w]
puts $handle "eco cells: [llength $changed]"
puts $handle "router violations: $violations"
close $handle

extract eco.after
report_clock_tree eco.after
stage_report eco.after
