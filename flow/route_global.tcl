# Global route, congestion by macro column, repair on global-route parasitics
source flow/setup.tcl
source flow/clock_report.tcl
source flow/congestion.tcl
set report_dir $route_dir/reports
file mkdir $report_dir
open_stage $build_dir/cts.retap.odb
load_fast_corner

# The budgets take the register nearest the mean arrival, so the clock wires are estimated first.
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode func
set_dont_use $dont_use
unset_dont_use [get_lib_cells $hold_cells]
set block [ord::get_db_block]

# Route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $grt_layer_adjustment
pin_access
# Resistance-aware layer assignment moves long nets, the clock leaves among them, up to M5 to M7.
# On the clock tree of run 014 it took clk skew at SS from 188.9 to 101.5 ps and the clock pins over
# 60 ps from 12 to none, without overflow.
global_route -resistance_aware -congestion_iterations $grt_congestion_iterations -congestion_report_file $report_dir/groute.congestion.rpt \
    -allow_congestion -verbose

# Usage by layer over each macro column and over the strip of rows below the macros
set layers {M2 M3 M4 M5 M6 M7}
set usage [gcell_usage $layers]
set core [$block getCoreArea]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set columns [$inst getName] [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set strip_top [tcl::mathfunc::min {*}[lmap {x column} $columns { lindex $column 2 }]]
set handle [open $report_dir/groute.columns.rpt w]
puts $handle [format "%-40s %s" region [join [lmap layer $layers { format %8s $layer }] ""]]
foreach column [lsort -integer -index 1 [lsort -integer -index 2 [dict values $columns]]] {
    lassign $column name x0 y0 x1 y1
    set row [format "%-40s" $name]
    foreach layer $layers {
        lassign [usage_in $usage $layer [list $x0 $y0 $x1 $y1]] used capacity
        append row [format %8s [expr {$capacity ? [format %.0f%% [expr {100.0 * $used / $capacity}]] : "-"}]]
    }
    puts $handle $row
}
set row [format "%-40s" "rows below the macros"]
foreach layer $layers {
    lassign [usage_in $usage $layer [list [$core xMin] [$core yMin] [$core xMax] $strip_top]] used capacity
    append row [format %8s [expr {$capacity ? [format %.0f%% [expr {100.0 * $used / $capacity}]] : "-"}]]
}
puts $handle $row
close $handle
puts [read [set handle [open $report_dir/groute.columns.rpt]]]
close $handle
write_usage_png $usage M6 $report_dir/groute.M6.png
write_usage_png $usage $layers $report_dir/groute.congestion.png

# No detailed route on a congested global route
set markers 0
if {[file exists $report_dir/groute.congestion.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [read [set handle [open $report_dir/groute.congestion.rpt]]]]
    close $handle
}
puts "global route: $markers congested gcells reported"
if {$markers} { error "global route overflows in $markers places, see $report_dir/groute.congestion.rpt" }

# Clock nets with the slowest clock pins, with their routed length
estimate_parasitics -global_routing
report_clock_tree groute.before
set slowest {}
foreach pin [all_registers -clock_pins] { lappend slowest [list [[lindex [$pin vertices] 0] slew rise max] $pin] }
set handle [open $report_dir/groute.clock_nets.rpt w]
set seen {}
foreach row [lsort -real -decreasing -index 0 $slowest] {
    lassign $row slew pin
    if {$slew < 60e-12 || [dict size $seen] >= 30} break
    set net [get_nets -of_objects $pin]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set wire [sta::sta_to_db_net $net]
    set box [$wire getTermBBox]
    set length 0
    foreach guide [$wire getGuides] { set length [expr {$length + max([[$guide getBox] dx], [[$guide getBox] dy])}] }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    puts $handle [format "%6.1f ps  %-70s %-22s %3d loads  pins %6.1f x %5.1f um  guides %7.1f um" [expr {$slew * 1e12}] \
        [get_full_name $net] [get_property [get_cells -of_objects $driver] ref_name] \
        [llength [get_pins -of_objects $net -filter "direction == input"]] [expr {[$box dx] / 1000.0}] [expr {[$box dy] / 1000.0}] [expr {$length / 1000.0}]]
}
puts $handle "clock pins over 60 ps: [llength [lmap row $slowest { if {[lindex $row 0] <= 60e-12} continue; set row }]] of [llength $slowest]"
close $handle

# Electrical and setup repair on global-route parasitics, then hold at FF with setup at SS kept,
# then route the changed nets again. Hold repair is skipped, and says so, where more endpoints miss
# than the clock tree stage could have left: such misses answer slow clock wiring, not data paths,
# and repair on them did not converge (run 011).
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
set hold_misses [sta::endpoint_violation_count min]
puts "hold: $hold_misses endpoints miss at global route"
if {$hold_misses <= $grt_hold_repair_limit} {
    set before [llength [$block getInsts]]
    repair_timing -hold -hold_margin $hold_margin
    puts "hold buffers at global route: [expr {[llength [$block getInsts]] - $before}]"
} else {
    puts "hold repair skipped: $hold_misses endpoints miss, over $grt_hold_repair_limit"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/groute.incremental.rpt
check_placement -verbose

estimate_parasitics -global_routing
write_db $build_dir/groute.odb
report_clock_tree groute
stage_report groute
