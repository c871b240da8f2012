# Detailed route
source flow/setup.tcl
set report_dir $route_dir/reports
file mkdir $report_dir
open_stage $build_dir/groute.odb
if {![grt::have_routes]} { error "$build_dir/groute.odb holds no global route" }

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
detailed_route -output_drc $report_dir/route.drc.rpt -droute_end_iter $drt_route_iterations -verbose 1
write_db $build_dir/routed.odb

set violations [router_markers $report_dir/route.drc.rpt]
puts "detailed route: $violations violations"
set handle [open $report_dir/route.summary.rpt w]
puts $handle "router violations: $violations"
close $handle
