# Clock tree, SRAM clocks, port register trim, setup and hold repair
source flow/setup.tcl
source flow/clock_report.tcl
source flow/sram_clocks.tcl
set report_dir $route_dir/reports
file mkdir $report_dir
open_stage $build_dir/placed.odb
load_fast_corner
read_mode func
set_dont_use $dont_use
unset_dont_use [get_lib_cells $hold_cells]
set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clock pins off the tree while it is built
set sram_cells {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] { dict set sram_cells [get_full_name $cell] $cell }
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
        [$inst findITerm clk] disconnect
    }
}

# Clock gates with their registers. Flat synthesis gives one gate to each enable, and a gate's
# registers follow their logic: the 20 keys of one tag way sit with the 20 compare trees across the tag
# array, 50 um apart. Below such a gate the tree builder put up to five buffer levels, and balanced
# every other branch against it with chains of delay buffers (474 ps mean insertion at SS, trial of
# the clock tree on run 013's flow). Each gate is therefore copied once per cluster of its registers,
# at most cts_cluster_size registers within cts_cluster_diameter um, with the same clock, enable and
# test enable, and each copy is placed at its cluster's centre, so the tree below a copy stays one
# cluster wide. The builder clusters the copies as it clusters registers. In trials on one placement
# this took clk skew at SS from 190 to 108 ps at the clock tree stage.
proc gate_clusters {sinks size diameter} {
    set clusters {}
    foreach sink [lsort -real -index 1 $sinks] {
        lassign $sink iterm x y
        set home -1
        set index 0
        foreach cluster $clusters {
            lassign $cluster members cx cy
            if {[llength $members] < $size && abs($cx - $x) <= $diameter / 2 && abs($cy - $y) <= $diameter / 2} {
                set home $index
                break
            }
            incr index
        }
        if {$home < 0} {
            lappend clusters [list [list $iterm] $x $y]
        } else {
            lassign [lindex $clusters $home] members cx cy
            set count [llength $members]
            lappend members $iterm
            lset clusters $home [list $members [expr {($cx * $count + $x) / ($count + 1)}] [expr {($cy * $count + $y) / ($count + 1)}]]
        }
    }
    return $clusters
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set copies 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    set clusters [gate_clusters $sinks $cts_cluster_size $cts_cluster_diameter]
    $gate swapMaster [$db findMaster $cts_gate_master]
    set index 0
    foreach cluster $clusters {
        lassign $cluster members cx cy
        set location [list [expr {round($cx * 1000)}] [expr {round($cy * 1000)}]]
        if {$index == 0} {
            $gate setLocation {*}$location
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
            set net [odb::dbNet_create $block "[$output getName]_$index"]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            [$copy findITerm GCLK] connect $net
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $net
            }
            $copy setLocation {*}$location
            $copy setPlacementStatus PLACED
            incr copies
        }
        incr index
    }
}
puts "clock gates: [llength $gates], copies added: $copies"
detailed_placement

# Each enable now drives every copy of its gate: one AND3x1 drove 24 copies with 718 ps of slew, and
# setup repair stood still at -516 ps on such nets (run 014). Electrical repair goes first.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin

# Tree
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size $cts_cluster_size -macro_clustering_max_diameter $cts_cluster_diameter \
    -apply_ndr none -dont_use_dummy_load

# The clock ports are driven through BUFx2 in the SDC, and the tree builder puts the first buffers
# at the centre of the sinks. Those buffers are moved next to the pin, so the weak driver sees a
# short net and the strong first buffer drives the long one.
foreach port {clk hclk} {
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] == [[$block getDieArea] yMin]} { incr y 1500 } else { incr x 1500 }
    foreach iterm [[$bterm getNet] getITerms] { [$iterm getInst] setLocation $x $y }
}

# From here on clock wires are estimated as the leaf nets route, on M3. No wire repair follows: it put
# small buffers on trunk nets, which never route on M3, and every leaf is at most 20 um across.
set_wire_rc -clock -layer $clock_estimate_layer
detailed_placement

# The SRAM clocks and the trim below measure the tree with propagated clocks. The budgets follow
# the tree once they are done, so the mean arrival is taken with the final tree and its wires.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each SRAM clock hangs on a buffer of its own next to the SRAM's clock pin, so the long wire from
# the tree carries only the buffer's input and not the 25 fF of the SRAM pin. The tree net that
# feeds it is chosen so the SRAM clock leads the flops that drive the SRAM inputs by sram_clock_lead. A first
# pass takes 20 ps plus 0.3 ps a micron from the tap to the SRAM. Two more fit that line to the
# nine measured delays and move every buffer that is off by more than 5 ps.
set latency [clock_latency]
set taps [ungated_taps $block]
set lead [expr {$sram_clock_lead * 1e-12}]
set d0 20e-12
set k 0.3e-12
set hung {}
foreach sram $srams {
    set cell [dict get $sram_cells [string map {\\ {}} [$sram getName]]]
    set flops [sram_driver_arrival $cell $latency]
    set box [[$sram findITerm clk] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set tap [nearest_tap $taps [expr {$flops - $lead}] $pin_x $pin_y $d0 $k $sram_tap_reach]
    set index [llength $hung]
    set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $tap 0]
    [$buffer findITerm Y] connect $net
    [$sram findITerm clk] connect $net
    set side [expr {[$sram getOrient] eq "MY" ? 1500 : -1500}]
    $buffer setLocation [expr {$pin_x + $side}] [expr {$pin_y - 1500}]
    $buffer setPlacementStatus PLACED
    lappend hung [list $sram $cell $buffer $flops $pin_x $pin_y $tap]
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

foreach pass {1 2} {
    lassign [fit_tap_delay $hung $k] d0 k
    set hung [retap_srams $hung $taps $lead $d0 $k $sram_tap_reach 5e-12]
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}
report_sram_clocks $hung $report_dir/cts.sram_clocks.rpt

# Port registers near the mean. Port registers are grouped by the clock gate above them, or else by
# their leaf buffer. Where a group arrives more than port_trim ps late on average, the gate's clock
# pin or the leaf buffer is fed from the net ahead of its driver, one buffer earlier. The next round
# measures the group again and takes the move back if it did not bring it nearer the mean. A port
# register more than port_trim ps early gets a delay buffer of its own.
proc trim_point {pin} {
    set point ""
    set net [get_nets -of_objects $pin]
    while {1} {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_property $input lib_pin_name] eq "CLK"} { return $input }
            }
        }
        if {![string match BUF* $master]} break
        set input [get_pins -of_objects $cell -filter "direction == input"]
        if {$point eq ""} { set point $input }
        set net [get_nets -of_objects $input]
    }
    return $point
}

set trim [expr {$port_trim * 1e-12}]
set ports [port_register_cells]
set moves {}
set moved 0
set delayed 0
for {set round 0} {$round < 3} {incr round} {
    set latency [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set times [lmap {pin corners} $latency { dict get $corners ss }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set early {}
    set groups {}
    dict for {pin corners} $latency {
        if {![dict exists $ports [get_full_name [get_cells -of_objects $pin]]]} continue
        set time [dict get $corners ss]
        if {$time < $mean - $trim} { lappend early $pin }
        set point [trim_point $pin]
        if {$point ne ""} { dict lappend groups $point [expr {$time - $mean}] }
    }
    set edits 0
    set reverted {}
    foreach move $moves {
        lassign $move point old_net before
        set offsets [dict get $groups $point]
        set after [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
        if {abs($after) < abs($before)} continue
        set iterm [sta::sta_to_db_pin $point]
        $iterm disconnect
        $iterm connect $old_net
        lappend reverted $point
        incr moved -1
        incr edits
    }
    set early [lmap pin $early { if {[trim_point $pin] in $reverted} continue; set pin }]
    set moves {}
    if {$round == 0} {
        dict for {point offsets} $groups {
            set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
            if {$offset <= $trim} continue
            set parent [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $point] -filter "direction == output"]]
            if {[llength $parent] != 1 || ![string match BUF* [get_property $parent ref_name]]} continue
            set ahead [get_nets -of_objects [get_pins -of_objects $parent -filter "direction == input"]]
            set iterm [sta::sta_to_db_pin $point]
            lappend moves [list $point [$iterm getNet] $offset]
            $iterm disconnect
            $iterm connect [sta::sta_to_db_net $ahead]
            incr moved
            incr edits
        }
    }
    foreach pin $early {
        set iterm [sta::sta_to_db_pin $pin]
        set feed [$iterm getNet]
        set buffer [odb::dbInst_create $block [$db findMaster $port_trim_buffer] clkbuf_trim_$delayed]
        set net [odb::dbNet_create $block clknet_trim_$delayed]
        $net setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation {*}[[$iterm getInst] getLocation]
        $buffer setPlacementStatus PLACED
        incr delayed
        incr edits
    }
    detailed_placement
    estimate_parasitics -placement
    if {!$edits} break
}
puts "port registers: $moved gates or leaf buffers fed one level earlier, $delayed delay buffers"
write_db $build_dir/cts.tree.odb

# Budgets from the built tree
set ::clock_tree_built 1
read_mode func
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
report_clock_tree cts.tree

# Setup, then hold at FF with setup at SS kept
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
puts "hold buffers: $hold_buffers"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $build_dir/cts.odb

report_clock_tree cts
stage_report cts
set handle [open $report_dir/cts.clocks.rpt a]
puts $handle "port registers: $moved gates or leaf buffers fed one level earlier, $delayed delay buffers"
puts $handle "hold buffers: $hold_buffers"
close $handle
report_cts -out_file $report_dir/cts.cts.rpt
