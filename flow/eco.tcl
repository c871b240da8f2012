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
proc path_cells {delay scene paths} {
    set names {}
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 -group_path_count $paths -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[sta::object_type $pin] eq "Pin"} { lappend names [get_full_name [get_cells -of_objects $pin]] }
        }
    }
    return [lsort -unique $names]
}

# The cell names of all paths are read before the first swap, because a swap deletes the paths found.
proc swap_paths_to_slvt {rounds paths} {
    global block
    set db [ord::get_db]
    set swapped [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set changes 0
        foreach name [path_cells max ss $paths] {
            set inst [sta::sta_to_db_inst [get_cells $name]]
            set master [$inst getMaster]
            if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base vt]} continue
            set faster [$db findMaster ${base}_ASAP7_75t_SL]
            if {$faster eq "NULL" || ![same_layout $master $faster]} continue
            if {![dict exists $swapped [$inst getName]]} { dict set swapped [$inst getName] $master }
            $inst swapMaster $faster
            incr changes
        }
        set taken_back 0
        foreach name [path_cells min ff $paths] {
            set inst [sta::sta_to_db_inst [get_cells $name]]
            if {![dict exists $swapped [$inst getName]]} continue
            $inst swapMaster [dict get $swapped [$inst getName]]
            dict unset swapped [$inst getName]
            incr taken_back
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

# Slew misses: the driver of each net with a pin over its limit goes to SLVT where the layout is the
# same. The pins come from the slew report, one per line.
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set drivers 0
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set master [$inst getMaster]
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base vt]} continue
        set faster [$db findMaster ${base}_ASAP7_75t_SL]
        if {$faster eq "NULL" || ![same_layout $master $faster]} continue
        $inst swapMaster $faster
        incr drivers
    }
}
puts "eco: $drivers drivers of slew misses to SLVT"

# Hold misses at FF: the register that captures one takes the flavour of its layout with the most
# hold slack that leaves its setup met at SS.
# A path found before a swap is not read after it, because the swap deletes it.
set captures 0
set ends {}
foreach path [find_timing_paths -path_delay min -scenes ff -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
foreach end $ends {
    lassign $end name best_slack
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base vt]} continue
    set best [$inst getMaster]
    foreach flavour {R L SL} {
        set master [$db findMaster ${base}_ASAP7_75t_$flavour]
        if {$master eq "NULL" || ![same_layout [$inst getMaster] $master]} continue
        $inst swapMaster $master
        set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes ff] 0] slack]
        set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes ss] 0] slack]
        if {$setup >= 0 && $hold > $best_slack} {
            set best $master
            set best_slack $hold
        }
    }
    $inst swapMaster $best
    incr captures
    puts "eco: [$inst getName] captures a hold miss, kept as [$best getName], hold $best_slack ps at FF"
}

# The swaps go into a list for a session of their own. Extraction rewrites every wire of the
# database it reads in another encoding, and the GDS streamed from such a database lost 24 M2 shapes
# and gave 31,992 V1 enclosure markers (run 015), so this session writes no database.
if {[llength [$block getInsts]] != $count} { error "eco: the cell count changed from $count to [llength [$block getInsts]]" }
set swaps [dict create]
set handle [open $route_dir/eco.swaps w]
foreach inst [$block getInsts] {
    set before [dict get $masters [$inst getName]]
    set after [$inst getMaster]
    if {[$before getName] eq [$after getName]} continue
    if {![same_layout $before $after]} { error "eco: [$inst getName] would change layout from [$before getName] to [$after getName]" }
    puts $handle [list [$inst getName] [$before getName] [$after getName]]
    dict incr swaps "[$before getName] [$after getName]"
}
close $handle
puts "eco: [dict size $swaps] kinds of swap, [tcl::mathop::+ 0 {*}[dict values $swaps]] cells"
report_clock_tree eco.swapped
stage_report eco.swapped

set handle [open $report_dir/eco.summary.rpt w]
puts $handle "cells swapped to a flavour of the same layout: [tcl::mathop::+ 0 {*}[dict values $swaps]]"
puts $handle "drivers of slew misses swapped: $drivers"
dict for {pair number} $swaps { puts $handle "$pair $number" }
close $handle
