# Timing ECO on the routed database, by cells of the same footprint only
#
# Two ways of routing an ECO failed on this design. Destroying every signal wire and routing again from
# the guides routed clean, but the new route lost the repair: setup went from -66.3 ps on the repair's
# estimate to -173.8 ps extracted (run 014). Destroying only the wires of the nets whose pins changed
# (4,171 nets for 1,631 changed cells) stood at 2.18 million markers 60% into the router's first pass,
# at 25 GB, as in run 013. So the ECO keeps every wire: cells change only to another flavour of the
# same layout, which leaves each pin where it was, and the stage needs no routing, only a new GDS.
source flow/setup.tcl
source flow/clock_report.tcl
set report_dir $route_dir/reports
file mkdir $report_dir
open_stage $build_dir/routed.odb
load_fast_corner
set db [ord::get_db]
set block [ord::get_db_block]

proc extract {stem} {
    global platform route_dir
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $route_dir/$stem.spef
    foreach scene {ss ff} { read_spef -corner $scene $route_dir/$stem.spef }
}

# Same size and the same pin shapes, layer by layer
proc same_layout {a b} {
    if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} { return 0 }
    foreach mterm [$a getMTerms] {
        set other [$b findMTerm [$mterm getName]]
        if {$other eq "NULL"} { return 0 }
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
        set others {}
        foreach mpin [$other getMPins] {
            foreach box [$mpin getGeometry] { lappend others [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
        if {[lsort $shapes] ne [lsort $others]} { return 0 }
    }
    return [expr {[llength [$a getMTerms]] == [llength [$b getMTerms]]}]
}

# Cells of every path that misses setup, and the register that launches it, to SLVT where the SLVT
# cell has the same layout. A round that breaks hold at FF takes back the swaps on the paths that miss.
proc swap_paths_to_slvt {rounds paths} {
    global block
    set db [ord::get_db]
    set swapped [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set changes 0
        foreach path [find_timing_paths -path_delay max -scenes ss -slack_max 0 -group_path_count $paths -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[sta::object_type $pin] ne "Pin"} continue
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                set master [$inst getMaster]
                if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base vt]} continue
                set faster [$db findMaster ${base}_ASAP7_75t_SL]
                if {$faster eq "NULL" || ![same_layout $master $faster]} continue
                if {![dict exists $swapped [$inst getName]]} { dict set swapped [$inst getName] $master }
                $inst swapMaster $faster
                incr changes
            }
        }
        set taken_back 0
        foreach path [find_timing_paths -path_delay min -scenes ff -slack_max 0 -group_path_count $paths -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[sta::object_type $pin] ne "Pin"} continue
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {![dict exists $swapped [$inst getName]]} continue
                $inst swapMaster [dict get $swapped [$inst getName]]
                dict unset swapped [$inst getName]
                incr taken_back
            }
        }
        puts "eco round $round: $changes swaps to SLVT, $taken_back taken back for hold, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps"
        if {!$changes} break
    }
    return [dict size $swapped]
}

# Parasitics ahead of the constraints, so the budgets take the register nearest the mean arrival
extract eco.before
set ::clock_tree_built 1
read_mode func
set_dont_use $dont_use
report_clock_tree eco.before
stage_report eco.before

set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [$inst getMaster] }
set count [llength [$block getInsts]]

# Setup repair by Vt swaps alone: a buffer, clone, pin swap, removal or new size changes the pins of
# a routed net. repair_timing limited to Vt swaps (-sequence vt_swap, with or without the skips of
# the other moves) crashed on this design with signal 11 on extracted parasitics.
set eco_rounds 8
swap_paths_to_slvt $eco_rounds 2000

if {[llength [$block getInsts]] != $count} { error "eco: the cell count changed from $count to [llength [$block getInsts]]" }
set swaps [dict create]
set reverted 0
foreach inst [$block getInsts] {
    set before [dict get $masters [$inst getName]]
    set after [$inst getMaster]
    if {[$before getName] eq [$after getName]} continue
    if {![same_layout $before $after]} {
        $inst swapMaster $before
        incr reverted
        continue
    }
    dict incr swaps "[$before getName] [$after getName]"
}
puts "eco: [dict size $swaps] kinds of swap, [tcl::mathop::+ 0 {*}[dict values $swaps]] cells, $reverted swaps to another layout taken back"
write_db $build_dir/eco.odb

set handle [open $report_dir/eco.summary.rpt w]
puts $handle "cells swapped to a flavour of the same layout: [tcl::mathop::+ 0 {*}[dict values $swaps]]"
puts $handle "swaps to another layout taken back: $reverted"
dict for {pair number} $swaps { puts $handle "$pair $number" }
close $handle

extract eco.after
report_clock_tree eco.after
stage_report eco.after
