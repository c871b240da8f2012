# Detailed route
source flow/setup.tcl
set report_dir $route_dir/reports
file mkdir $report_dir
open_stage $build_dir/groute.odb
if {![grt::have_routes]} { error "$build_dir/groute.odb holds no global route" }

# At most 16 iterations of the detailed router: in run 012 it reached its last marker in the 6th
# and held it through the 58 more that the flow's limit of 64 allowed; the timing ECO routes the nets
# of the last markers again.
set drt_route_iterations 16
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
detailed_route -output_drc $report_dir/route.drc.rpt -droute_end_iter $drt_route_iterations -verbose 1
write_db $build_dir/routed.odb

set violations 0
if {[file exists $report_dir/route.drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type} [read [set handle [open $report_dir/route.drc.rpt]]]]
    close $handle
}
puts "detailed route: $violations violations"
set handle [open $report_dir/route.summary.rpt w]
puts $handle "router violations: $violations"
close $handle
