# Holds a placed obmc database to the flow's floorplan and scan settings.
# openroad -no_init -exit scripts/check_floorplan.tcl, with ODB naming the database (default build/obmc/placed.odb)
source flow/settings.tcl
source flow/scan_stitch.tcl

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/placed.odb"}]
if {![file exists $odb]} { puts "check_floorplan: FAIL no database $odb"; exit 1 }
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::micron)}] }

set failures 0
set checks 0
proc verdict {name ok detail} {
    incr ::checks
    if {$ok} {
        puts "check_floorplan: pass $name"
    } else {
        incr ::failures
        puts "check_floorplan: FAIL $name: $detail"
    }
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ok [expr {[llength $die_size] == 2 && abs($die_width - [lindex $die_size 0]) < 0.001 && abs($die_height - [lindex $die_size 1]) < 0.001}]
verdict outline $ok "die [format %.3f $die_width] x [format %.3f $die_height] um, settings say $die_size"
set mirror_ok 1
foreach side [list $die_width $die_height] {
    if {abs(fmod(($side - 0.024) * 1000, 192)) > 0.5 && abs(fmod(($side - 0.024) * 1000, 192) - 192) > 0.5} { set mirror_ok 0 }
}
verdict mirror_grid $mirror_ok "die sides [format %.3f $die_width] and [format %.3f $die_height] um are not 24 nm plus a multiple of 192 nm"

# Utilization: cells, taps and macros over the core
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {$used / $core_area}]
verdict utilization [expr {$utilization <= $max_utilization}] [format "%.1f%% over the limit of %.1f%%" [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
puts [format "check_floorplan: utilization %.1f%% of %.1f um2" [expr {100 * $utilization}] $core_area]

# Macros: each found by its pattern, in plan order, north-flush, orientation as planned, inside the core
set previous_x -1
set bad {}
foreach column $macro_plan {
    lassign $column kind name value orientation
    if {$kind ni {macro stack}} continue
    set patterns $value
    foreach pattern $patterns {
        set found {}
        foreach inst $macros { if {[name_matches $pattern [$inst getName]]} { lappend found $inst } }
        if {[llength $found] != 1} { lappend bad "$name: $pattern matches [llength $found]"; continue }
        set inst [lindex $found 0]
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orientation} { lappend bad "$name: [$inst getName] is [$inst getOrient], planned $orientation" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "$name: [$inst getName] is [$inst getPlacementStatus]" }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            lappend bad "$name: [$inst getName] leaves the core"
        }
        if {$pattern eq [lindex $patterns 0] && [$box yMax] != [$core yMax]} { lappend bad "$name: [$inst getName] is not flush with the north core edge" }
        if {[$box xMin] < $previous_x} { lappend bad "$name: [$inst getName] is out of the planned west-to-east order" }
    }
    if {[info exists box]} { set previous_x [$box xMin] }
}
foreach a $macros {
    foreach b $macros {
        if {$a eq $b || [$a getName] > [$b getName]} continue
        set p [$a getBBox]
        set q [$b getBBox]
        if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
            lappend bad "[$a getName] overlaps [$b getName]"
        }
    }
}
verdict macros [expr {![llength $bad]}] [join $bad "; "]

# Keep-outs: no standard cell inside a macro's halo
set halo [expr {round($macro_halo * $micron)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict keep_outs [expr {![llength $intruders]}] "[llength $intruders] cells within $macro_halo um of a macro, first [lindex $intruders 0]"

# Pins: side, layer, range and track of every port
set layers_of {south {M5 M7} north {M5 M7} west {M4 M6}}
set bad {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [string map {\\ {}} [$bterm getName]]
    set group {}
    foreach entry $pin_groups {
        foreach pattern [lindex $entry 1] {
            if {[string match $pattern $name]} { set group $entry; break }
        }
        if {$group ne {}} break
    }
    if {$group eq {}} { lappend bad "$name in no group"; continue }
    set edge [lindex $group 0]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { lappend bad "$name has [llength $pins] pins"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni [dict get $layers_of $edge]} { lappend bad "$name on $layer, $edge edge takes [dict get $layers_of $edge]" }
    switch $edge {
        south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [um [expr {([$box xMin] + [$box xMax]) / 2}]] }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [um [expr {([$box xMin] + [$box xMax]) / 2}]] }
        west { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [um [expr {([$box yMin] + [$box yMax]) / 2}]] }
    }
    if {!$on_edge} { lappend bad "$name is not on the $edge edge" }
    set pitch [expr {$layer in {M6 M7} ? 0.064 : 0.048}]
    set offset [expr {fmod(($along - $pin_offset) * 1000, $pitch * 1000)}]
    if {$offset > 0.5 && $offset < $pitch * 1000 - 0.5} { lappend bad "$name at [format %.3f $along] is off the $layer tracks" }
    lassign [lrange $group 2 3] from span
    if {[string is double -strict $from] && ($along < $from - 0.5 || $along > $span + 0.5)} {
        lappend bad "$name at [format %.3f $along] is outside $from to $span um"
    }
}
verdict pins [expr {![llength $bad]}] "[llength $bad] ports: [join [lrange $bad 0 5] {; }]"

# Routing layers: signals on M1 to M7, supplies pinned on M9
set top_signal [[$tech findLayer $max_routing_layer] getRoutingLevel]
set bad {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal} { lappend bad [$net getName]; break }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[[$box getTechLayer] getName] ne "M9"} { lappend bad "supply [$bterm getName] on [[$box getTechLayer] getName]" }
            } elseif {$level > $top_signal} {
                lappend bad "port [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
set supplies 0
foreach net [$block getNets] { if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]]} { incr supplies } }
if {$supplies != 2} { lappend bad "$supplies supply nets with pins" }
verdict routing_layers [expr {![llength $bad]}] [join [lrange $bad 0 5] "; "]

# Scan chains: count, clocks, balance and ends, traced from the ports through repair buffers
proc next_in_chain {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set frontier $next
    }
    return ""
}

proc driver_through_buffers {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $driver }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set bad {}
set lengths {}
for {set index 0} {$index < $scan_chains_clk + 1} {incr index} {
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} { lappend bad "chain $index has no ports"; continue }
    set net [$input getNet]
    set clocks {}
    set length 0
    set last ""
    while {$net ne "NULL"} {
        set next [next_in_chain $net]
        if {$next eq ""} break
        incr length
        set last $next
        set clock [clock_root [$next findITerm CLK]]
        if {$clock ni $clocks} { lappend clocks $clock }
        set net [[$next findITerm QN] getNet]
        if {$length > 100000} { lappend bad "chain $index loops"; break }
    }
    set expected [expr {$index == $scan_chain_hclk ? "hclk" : "clk"}]
    if {$length == 0} { lappend bad "chain $index is empty"; continue }
    if {$clocks ne [list $expected]} { lappend bad "chain $index runs on {$clocks}, expected $expected" }
    if {[driver_through_buffers [$output getNet]] ne [$last findITerm QN]} { lappend bad "scan_out\[$index\] does not follow the last register" }
    if {[string match $sync_first_stage [$last getName]]} { lappend bad "chain $index ends on synchronizer stage [$last getName]" }
    if {$index != $scan_chain_hclk} { lappend lengths $length }
}
set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
if {$stitched != $scan_flops} { lappend bad "[expr {$scan_flops - $stitched}] of $scan_flops scan flops are not stitched" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
    lappend bad "clk chains range from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] registers"
}
verdict scan_chains [expr {![llength $bad]}] [join [lrange $bad 0 5] "; "]
puts "check_floorplan: clk chain lengths $lengths"

puts "check_floorplan: [expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
