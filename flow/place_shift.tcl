# Scan enable tree, built by location and checked in mode shift in a session of its own
# Left to repair_design, the net from scan_en to every scan flop became one chain of more than 100 slew
# buffers, and its far end missed the shift period by 194 ps at SS after routing (run 014). The tree
# here splits the scan enable pins four ways by location, level by level, with one buffer at the centre
# of each group, so every pin sees about the same depth. The mode's constraints are read into a fresh
# session, because a second read_sdc keeps the exceptions of the first.
source flow/setup.tcl
open_stage $build_dir/placed.odb
set db [ord::get_db]
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]

# Old tree: every buffer reached from the port, and the pins it feeds (the scan enables, and the
# gate that opens the clock gates in test)
set pins {}
set buffers {}
set frontier [list $port_net]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend buffers $inst
                lappend next [[$inst findITerm Y] getNet]
            } else {
                lappend pins $iterm
            }
        }
    }
    set frontier $next
}
puts "scan enable: [llength $pins] pins, [llength $buffers] buffers removed"
foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] { $iterm disconnect }
    [$inst findITerm A] disconnect
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
}

proc centre {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

# Splits items {object x y} in two at the median of the longer side of their box
proc halves {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set middle [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# One buffer for a group of items, driving them from the group's centre; returns {buffer x y}
proc drive {items master} {
    global db block scan_enable_buffers
    set index [incr scan_enable_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster $master] scan_enable_buffer_$index]
    set net [odb::dbNet_create $block scan_enable_$index]
    [$buffer findITerm Y] connect $net
    foreach item $items { [lindex $item 0] connect $net }
    lassign [centre $items] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [list [$buffer findITerm A] $x $y]
}

proc tree {items} {
    global scan_enable_leaf scan_enable_leaf_master scan_enable_node_master
    if {[llength $items] <= $scan_enable_leaf} { return [drive $items $scan_enable_leaf_master] }
    set children {}
    foreach half [halves $items] {
        if {[llength $half] <= $scan_enable_leaf} {
            lappend children [tree $half]
        } else {
            foreach quarter [halves $half] { lappend children [tree $quarter] }
        }
    }
    return [drive $children $scan_enable_node_master]
}

set scan_enable_buffers 0
set items {}
foreach iterm $pins {
    $iterm disconnect
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $iterm $x $y]
}
set root [tree $items]

# The port drives the root through a buffer at the pin
set box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set port_item [list [lindex $root 0] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
lassign [drive [list $port_item] $scan_enable_node_master] port_input
$port_input connect $port_net
puts "scan enable: $scan_enable_buffers buffers in the new tree"
detailed_placement
check_placement -verbose

read_mode shift
set_dont_use $dont_use
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $shift_setup_margin -repair_tns 100
detailed_placement
check_placement -verbose
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
stage_report placed.scan_enable
