# Timing ECO on the routed database: hold at FF and setup at SS repaired on extracted parasitics,
# only the new and resized cells legalized, their nets routed again.
# Not on the path to sign-off yet: tried on the routed database of run 012 with hold repair alone,
# its detailed route stood at 1,368,965 markers 30% into the first pass and was stopped (runs/013).
source flow/setup.tcl
source flow/scan_enable.tcl
source flow/clock_report.tcl
source flow/gate_exceptions.tcl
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
untime_scan_enable
restate_gate_exceptions $clock_period_ps
set_dont_use $dont_use
stage_report eco.before

# Cells and masters before the repair
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# At most 16 iterations of the detailed router: in run 012 it reached its last marker in the 6th
# and held it through the 58 more that the flow's limit of 64 allowed; the timing ECO routes the nets
# of the last markers again.
set drt_route_iterations 16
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

# The nets of those cells lose their wires and are routed again.
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
}
# So do the nets of the detailed route's last violations, which the router may clear on a fresh start.
set marked 0
if {[file exists $report_dir/route.drc.rpt]} {
    set handle [open $report_dir/route.drc.rpt]
    foreach name [regexp -all -inline {net:(\S+)} [read $handle]] {
        if {[string match net:* $name]} continue
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net; incr marked }
    }
    close $handle
}
puts "eco: $marked nets of router violations routed again"
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco.drc.rpt -droute_end_iter $drt_route_iterations -verbose 1
write_db $build_dir/eco.odb

set violations 0
if {[file exists $report_dir/eco.drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type} [read [set handle [open $report_dir/eco.drc.rpt]]]]
    close $handle
}
puts "eco detailed route: $violations violations"
set handle [open $report_dir/eco.summary.rpt w]
puts $handle "eco cells: [llength $changed]"
puts $handle "eco nets: [dict size $nets]"
puts $handle "router violations: $violations"
close $handle

extract eco.after
stage_report eco.after
