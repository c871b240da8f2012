# Detailed route
source flow/setup.tcl
set report_dir $route_dir/reports
file mkdir $report_dir
open_stage $build_dir/groute.odb
load_fast_corner
if {![grt::have_routes]} { error "$build_dir/groute.odb holds no global route" }
set block [ord::get_db_block]

# Hold misses that repair leaves
# repair_timing stops short on the AXI read ID inputs into the R skid buffer (RSZ-0064, -33.6 ps at SS
# at global route, run 015), where a port buffer drives the register. The same ports reach the skid
# with about 360 ps of setup to spare. Every endpoint with less than 10 ps of hold gets one delay cell
# at its pin a round, for at most three rounds, before the router runs. The margin is the flow's
# hold margin: one scan hop that held more than 5 ps here read -2.1 ps after routing (run 015).
set route_hold_cell HB2xp67_ASAP7_75t_R
set route_hold_margin 10
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set ::clock_tree_built 1
read_mode func
set_dont_use $dont_use
unset_dont_use [get_lib_cells $hold_cells]
estimate_parasitics -global_routing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
global_route -start_incremental

# Port buffer of rst_n
# Placement leaves rst_n unbuffered, so its bound into the reset synchronizer does not carry a buffer
# placed away from the pin (19 ps of run 014's 35.5 ps miss). Sign-off wants a buffer between every
# port and its logic, so one goes in here, at the pin, driving the synchronizer's first stage.
set rst_port_buffer BUFx4f_ASAP7_75t_SL
set rst_port [$block findBTerm rst_n]
set rst_net [$rst_port getNet]
set rst_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $rst_port_buffer] rst_n_port_buffer]
set rst_buffered [odb::dbNet_create $block rst_n_buffered]
foreach iterm [$rst_net getITerms] {
    $iterm disconnect
    $iterm connect $rst_buffered
}
[$rst_buffer findITerm A] connect $rst_net
[$rst_buffer findITerm Y] connect $rst_buffered
set box [[lindex [$rst_port getBPins] 0] getBBox]
$rst_buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 1500}]
$rst_buffer setPlacementStatus PLACED

# The synchronizer's first stage goes beside the buffer. Placement is free to move it along the
# strip, and 42 um of wire from the pin left the bound -31.9 ps at global route (run 017).
set first_stage [$block findInst {u_reset_sync.first_stage$_DFF_P_}]
if {$first_stage eq "NULL"} { error "reset synchronizer's first stage not found" }
$first_stage setLocation [expr {([$box xMin] + [$box xMax]) / 2 + 2000}] [expr {[$box yMax] + 1500}]
$first_stage setPlacementStatus PLACED

set inserted 0
for {set round 1} {$round <= 3} {incr round} {
    set pins {}
    foreach scene {ss ff} {
        foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $route_hold_margin -group_path_count 200 -endpoint_path_count 1] {
            lappend pins [get_full_name [get_property $path endpoint]]
        }
    }
    set pins [lsort -unique $pins]
    if {![llength $pins]} break
    foreach name $pins {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        set inst [$iterm getInst]
        set net [$iterm getNet]
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $route_hold_cell] hold_route_[incr inserted]]
        set delayed [odb::dbNet_create $block hold_route_net_$inserted]
        $iterm disconnect
        $iterm connect $delayed
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $delayed
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
    }
    estimate_parasitics -global_routing
}
puts "hold: $inserted delay cells before routing, [llength $pins] endpoints still miss"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/route.incremental.rpt

detailed_route -output_drc $report_dir/route.drc.rpt -droute_end_iter $drt_route_iterations -verbose 1
write_db $build_dir/routed.odb

set violations [router_markers $report_dir/route.drc.rpt]
puts "detailed route: $violations violations"
set handle [open $report_dir/route.summary.rpt w]
puts $handle "router violations: $violations"
puts $handle "delay cells before routing: $inserted"
close $handle
