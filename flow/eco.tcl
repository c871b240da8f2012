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

# Typical corner beside the two of the other stages, so no swap here moves a check that only TT sees
set logic_libs_tt [lmap lib $logic_libs_ss { string map {_SS_ _TT_} $lib }]
foreach lib $logic_libs_tt { read_liberty $lib }
load_fast_corner
define_scene tt -mode default -liberty [concat $logic_libs_tt $macro_libs]
sta::set_cmd_scene [sta::find_scene ss]
set db [ord::get_db]
set block [ord::get_db_block]

proc extract {stem} {
    global platform route_dir
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $route_dir/$stem.spef
    foreach scene {ss tt ff} { read_spef -corner $scene $route_dir/$stem.spef }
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

# Hold is read at every corner of the session. A launch register swapped to SLVT for setup broke hold
# at SS on a scan hop whose capture clock came 67 ps later, while FF held (run 019, -4.6 ps).
set hold_scenes {ss tt ff}

# Cells of every path below the setup margin, and the register that launches it, to SLVT where the SLVT
# cell has the same layout. A round that breaks hold takes back the swaps on the paths that miss, and
# a cell taken back is not swapped again.
proc path_cells {delay scenes paths {margin 0}} {
    set names {}
    foreach scene $scenes {
        foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max $margin -group_path_count $paths -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[sta::object_type $pin] eq "Pin"} { lappend names [get_full_name [get_cells -of_objects $pin]] }
            }
        }
    }
    return [lsort -unique $names]
}

# The path with the least hold slack into a pin, over the corners
proc worst_hold_path {pin} {
    global hold_scenes
    set worst ""
    foreach scene $hold_scenes {
        set path [lindex [find_timing_paths -to $pin -path_delay min -scenes $scene] 0]
        if {$path eq ""} continue
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

proc hold_at {pin} {
    get_property [worst_hold_path $pin] slack
}

# The cell names of all paths are read before the first swap, because a swap deletes the paths found.
proc swap_paths_to_slvt {rounds paths} {
    global block eco_setup_margin hold_scenes
    set db [ord::get_db]
    set swapped [dict create]
    set barred [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set changes 0
        foreach name [path_cells max ss $paths $eco_setup_margin] {
            set inst [sta::sta_to_db_inst [get_cells $name]]
            if {[dict exists $barred [$inst getName]]} continue
            set master [$inst getMaster]
            if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base vt]} continue
            set faster [$db findMaster ${base}_ASAP7_75t_SL]
            if {$faster eq "NULL" || ![same_layout $master $faster]} continue
            if {![dict exists $swapped [$inst getName]]} { dict set swapped [$inst getName] $master }
            $inst swapMaster $faster
            incr changes
        }
        set taken_back 0
        foreach name [path_cells min $hold_scenes $paths] {
            set inst [sta::sta_to_db_inst [get_cells $name]]
            if {![dict exists $swapped [$inst getName]]} continue
            $inst swapMaster [dict get $swapped [$inst getName]]
            dict unset swapped [$inst getName]
            dict set barred [$inst getName] 1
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

# Pins over their slew limit, from the slew report, one per line
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set names {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} { lappend names $name }
    }
    return $names
}

# Slew misses: the driver of each net with a pin over its limit goes to SLVT where the layout is the
# same. A net whose driver is SLVT already needs a new buffer, which this stage can't place, so the
# misses left are counted for the summary.
set drivers 0
foreach name [slew_violators] {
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
set slew_left [llength [slew_violators]]
puts "eco: $drivers drivers of slew misses to SLVT, $slew_left pins still over their slew limit"

# Hold misses: the register that captures one takes the flavour of its layout with the most hold
# slack over the corners that leaves its setup met at SS.
# A path found before a swap is not read after it, because the swap deletes it.
set captures 0
set worst_end [dict create]
foreach scene $hold_scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $worst_end $name] || $slack < [dict get $worst_end $name]} { dict set worst_end $name $slack }
    }
}
set ends {}
dict for {name slack} $worst_end { lappend ends [list $name $slack] }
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
        set hold [hold_at $pin]
        set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes ss] 0] slack]
        if {$setup >= 0 && $hold > $best_slack} {
            set best $master
            set best_slack $hold
        }
    }
    $inst swapMaster $best
    incr captures
    puts "eco: [$inst getName] captures a hold miss, kept as [$best getName], hold $best_slack ps"
}

# Buffers and gates from a register's clock pin back to the port, nearest first
proc clock_path_cells {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match BUF* $name]} {
            set input A
        } elseif {[string match ICG* $name]} {
            set input CLK
        } else break
        lappend cells $inst
        set net [[$inst findITerm $input] getNet]
    }
    return $cells
}

# Whether a clock buffer feeds an SRAM clock pin, through the buffers and gates below it
proc feeds_sram_clock {inst} {
    set frontier [list $inst]
    while {[llength $frontier]} {
        set next {}
        foreach cell $frontier {
            set output [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]
            foreach iterm [[[$cell findITerm $output] getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[$master isBlock]} { return 1 }
                if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} { lappend next $load }
            }
        }
        set frontier $next
    }
    return 0
}

proc seconds_to_ps {seconds} { expr {$seconds * 1e12} }

# Hold misses left: the clock buffers that only one side of the path passes through. A buffer
# on the launch side can go to RVT and one on the capture side to SLVT, where the layout is the same.
# Each round keeps the one swap that helps the miss most, provided that the worst hold and the hold
# TNS of the design get no worse and the worst setup stays above the floor (or where it was, if lower).
# A buffer above an SRAM clock is left alone, because it would move the SRAM's planned lead on its
# drivers: a leaf buffer to RVT took two buffer SRAMs from 37 to 20 ps (run 016).
proc hold_by_clock_vt {ends setup_floor} {
    set db [ord::get_db]
    set kept {}
    foreach end $ends {
        set pin [get_pins [lindex $end 0]]
        while 1 {
            set path [worst_hold_path $pin]
            set slack [get_property $path slack]
            set start [get_property $path startpoint]
            if {$slack >= 0} break
            set worst_hold [seconds_to_ps [sta::worst_slack_cmd min]]
            set hold_tns [seconds_to_ps [sta::total_negative_slack_cmd min]]
            set floor [expr {min([seconds_to_ps [sta::worst_slack_cmd max]], $setup_floor)}]
            set launch [clock_path_cells [[sta::sta_to_db_inst [get_cells -of_objects $start]] findITerm CLK]]
            set capture [clock_path_cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]]
            set candidates {}
            foreach inst $launch { if {$inst ni $capture} { lappend candidates [list $inst R] } }
            foreach inst $capture { if {$inst ni $launch} { lappend candidates [list $inst SL] } }
            set best ""
            set best_slack $slack
            foreach candidate $candidates {
                lassign $candidate inst flavour
                set master [$inst getMaster]
                if {![regexp {^(BUF.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base vt] || $vt eq $flavour} continue
                set other [$db findMaster ${base}_ASAP7_75t_$flavour]
                if {$other eq "NULL" || ![same_layout $master $other] || [feeds_sram_clock $inst]} continue
                $inst swapMaster $other
                set new [hold_at $pin]
                if {$new > $best_slack && [seconds_to_ps [sta::worst_slack_cmd min]] >= $worst_hold
                    && [seconds_to_ps [sta::total_negative_slack_cmd min]] >= $hold_tns && [seconds_to_ps [sta::worst_slack_cmd max]] >= $floor} {
                    set best [list $inst $other]
                    set best_slack $new
                }
                $inst swapMaster $master
            }
            if {$best eq ""} break
            lassign $best inst other
            puts "eco: [$inst getName] to [$other getName] for [get_full_name $pin], hold [format %.1f $best_slack] ps"
            $inst swapMaster $other
            lappend kept [$inst getName]
        }
    }
    return [llength $kept]
}

# Three scan hops missed hold at FF by up to 3.1 ps after routing (run 015c). Each is a bare wire from
# QN to SI between R flops, which have no slower flavour, and the capture leaves hang on a 46 ps wire
# at FF, so only the clock can give the time.
set clock_swaps [hold_by_clock_vt $ends 2.0]
puts "eco: $clock_swaps clock buffers swapped for hold"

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
puts $handle "pins still over their slew limit: $slew_left"
puts $handle "clock buffers swapped for hold: $clock_swaps"
dict for {pair number} $swaps { puts $handle "$pair $number" }
close $handle
