# SRAM clock taps on the register tree, shared by the clock tree and global route stages

proc ungated_taps {block} {
    set taps {}
    set frontier [list [[$block findBTerm clk] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
                set output [[$inst findITerm Y] getNet]
                set arrival [dict get [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0] rise] clk ss]
                lappend taps [list $output $arrival {*}[$inst getLocation]]
                lappend next $output
            }
        }
        set frontier $next
    }
    return $taps
}

proc clock_latency {} {
    set latency {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        dict set latency [get_full_name $pin] [dict get $corners ss]
    }
    return $latency
}

proc sram_clock_arrival {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "clk"} {
            return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
        }
    }
}

# The tap whose arrival plus the delay to the SRAM, d0 + k x distance, is nearest the target.
# A picosecond of error weighs as much as 10 um of wire. Taps beyond reach um are left out,
# because a long wire's delay does not scale with the corner and the lead would shrink at FF.
proc nearest_tap {taps target x y d0 k reach} {
    set best ""
    set best_score 1e9
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
        if {$distance > $reach} continue
        set error [expr {abs($arrival + $d0 + $k * $distance - $target) * 1e12}]
        set score [expr {$error + 0.1 * $distance}]
        if {$score < $best_score} { set best_score $score; set best [list {*}$tap $distance] }
    }
    if {$best eq ""} { return [nearest_tap $taps $target $x $y $d0 $k 1e9] }
    return $best
}

# Mean clock arrival at SS of the registers that drive an SRAM's inputs
proc sram_driver_arrival {cell latency} {
    set inputs {}
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} { lappend inputs $pin }
    }
    set times {}
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
        set name [get_full_name [get_cells -of_objects $start]]/CLK
        if {[dict exists $latency $name]} { lappend times [dict get $latency $name] }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Delay from tap to SRAM clock pin as d0 + k x distance, fitted to the SRAMs as they hang now.
# Each entry of hung is {sram cell buffer flops pin_x pin_y tap}, and a tap is {net arrival x y distance}.
proc fit_tap_delay {hung k} {
    set points {}
    foreach entry $hung {
        lassign $entry sram cell buffer flops pin_x pin_y tap
        lappend points [list [lindex $tap end] [expr {[dict get [sram_clock_arrival $cell] ss] - [lindex $tap 1]}]]
    }
    set n [llength $points]
    set sx [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]
    set sy [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]
    set sxx [tcl::mathop::+ {*}[lmap point $points { expr {[lindex $point 0] ** 2} }]]
    set sxy [tcl::mathop::+ {*}[lmap point $points { expr {[lindex $point 0] * [lindex $point 1]} }]]
    if {abs($n * $sxx - $sx * $sx) > 1.0} {
        set k [expr {max(0.0, ($n * $sxy - $sx * $sy) / ($n * $sxx - $sx * $sx))}]
    }
    set d0 [expr {($sy - $k * $sx) / $n}]
    puts "SRAM clock delay fit: [in_ps $d0] ps + [format %.3f [expr {$k * 1e12}]] ps/um"
    return [list $d0 $k]
}

# Every SRAM whose lead is off by more than the tolerance moves its clock buffer to the nearest tap.
# The errors are all read first, because a move changes the arrivals of the others.
proc retap_srams {hung taps lead d0 k reach tolerance} {
    set errors [lmap entry $hung { expr {[lindex $entry 3] - [dict get [sram_clock_arrival [lindex $entry 1]] ss] - $lead} }]
    set kept {}
    set moved 0
    foreach entry $hung error $errors {
        lassign $entry sram cell buffer flops pin_x pin_y tap
        if {abs($error) > $tolerance} {
            set tap [nearest_tap $taps [expr {$flops - $lead}] $pin_x $pin_y $d0 $k $reach]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect [lindex $tap 0]
            incr moved
        }
        lappend kept [list $sram $cell $buffer $flops $pin_x $pin_y $tap]
    }
    puts "SRAM clocks: $moved of [llength $hung] moved to another tap"
    return $kept
}

proc report_sram_clocks {hung file} {
    set handle [open $file w]
    foreach entry $hung {
        lassign $entry sram cell buffer flops
        set at [sram_clock_arrival $cell]
        puts $handle "[$sram getName]: driving flops [in_ps $flops] ps, SRAM clock [in_ps [dict get $at ss]] ps at SS and [in_ps [dict get $at ff]] ps at FF, lead [in_ps [expr {$flops - [dict get $at ss]}]] ps at SS, tap [format %.1f [lindex $entry end end]] um away"
    }
    close $handle
}
