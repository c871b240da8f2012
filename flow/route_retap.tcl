# SRAM clock taps again on a first global route, in a session of its own
source flow/setup.tcl
source flow/clock_report.tcl
source flow/sram_clocks.tcl
set report_dir $route_dir/reports
file mkdir $report_dir
open_stage $build_dir/cts.odb
load_fast_corner
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $grt_layer_adjustment
pin_access
global_route -resistance_aware -congestion_iterations $grt_congestion_iterations -allow_congestion -verbose
estimate_parasitics -global_routing
sta::worst_slack_cmd max

# SRAM clocks again, on global-route parasitics. The clock tree stage picks the taps on placement
# estimates, and global route then made the clocks of the SRAMs at the west end later than their
# drivers' (lead -17.3 ps at SS for a scanner SRAM against the planned 40, run 015c). Each SRAM more
# than sram_retap_tolerance off the plan moves its clock buffer to the tap nearest the target, with the
# tap delay fitted again on these parasitics. The global route stage then routes the block again in a
# session of its own: after the moves, repair_design stopped on EST-0104 (inconsistent parasitics state)
# in the same session, with incremental routing of the changed nets and with a whole new route alike.
set sram_retap_tolerance 15
set sram_cells {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] { dict set sram_cells [get_full_name $cell] $cell }
set latency [clock_latency]
set taps {}
foreach tap [ungated_taps $block] {
    if {![string match clknet_sram_* [[lindex $tap 0] getName]]} { lappend taps $tap }
}
set hung {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set cell [dict get $sram_cells [string map {\\ {}} [$inst getName]]]
    set buffer ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    set tap [lsearch -inline -index 0 $taps [[$buffer findITerm A] getNet]]
    if {$tap eq ""} { error "SRAM clock of [$inst getName] hangs on no tap of the register tree" }
    set box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign $tap net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / 1000.0}]
    lappend hung [list $inst $cell $buffer [sram_driver_arrival $cell $latency] $pin_x $pin_y [list {*}$tap $distance]]
}
report_sram_clocks $hung $report_dir/groute.sram_clocks.before.rpt
lassign [fit_tap_delay $hung 0.3e-12] d0 k
set hung [retap_srams $hung $taps [expr {$sram_clock_lead * 1e-12}] $d0 $k $sram_tap_reach [expr {$sram_retap_tolerance * 1e-12}]]
write_db $build_dir/cts.retap.odb

