# Clock tree of an obmc database at the SS, TT and FF corners, mode func, clocks propagated
# openroad -no_init -exit scripts/report_clock_tree.tcl, with REPORT_ODB, SRAM_LEAD_MIN_PS and SRAM_LEAD_MAX_PS set;
# REPORT_SPEF, if set, names extracted parasitics for every corner

set report_name clock_tree
source scripts/report_common.tcl

source flow/settings.tcl
set_thread_count [setting REPORT_THREADS 2]
set odb [setting REPORT_ODB]
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
set report_dir [setting REPORT_DIR build/flow/reports]
file delete $report_dir/clock_tree.rpt
set lead_min [setting SRAM_LEAD_MIN_PS]
set lead_max [setting SRAM_LEAD_MAX_PS]
foreach value [list $lead_min $lead_max] {
    if {![string is double -strict $value]} { fail "SRAM lead bound '$value' is not a number" }
}
if {![file exists $odb]} { fail "no database $odb" }
if {$spef ne "" && ![file exists $spef]} { fail "no SPEF $spef" }

# Corners
# Each corner takes the kit's files of the same release as the flow's slow-corner list. The SRAMs have
# only a typical view, which every corner reads again (STA-1140 says so).
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    foreach lib $logic_libs_ss {
        set file [string map [list _SS_ _${tag}_] $lib]
        if {![file exists $file]} { fail "corner $corner: no Liberty $file" }
        read_liberty -corner $corner $file
    }
    foreach lib $macro_libs { read_liberty -corner $corner $lib }
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$odb holds no block" }

# Mode func
# flow/setup.tcl also loads the slow corner alone, so only its read_mode is taken from it.
set handle [open flow/setup.tcl]
set lines [split [read $handle] "\n"]
close $handle
set start [lsearch -regexp $lines {^proc read_mode }]
if {$start < 0} { fail "flow/setup.tcl defines no read_mode" }
set definition ""
foreach line [lrange $lines $start end] {
    append definition $line "\n"
    if {[info complete $definition]} break
}
eval $definition
read_mode func
set_propagated_clock [all_clocks]

# Parasitics
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$spef ne ""} {
    foreach corner $corners { read_spef -corner $corner $spef }
    set parasitics "SPEF $spef at every corner"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimate_parasitics -global_routing"
} elseif {$routed} {
    fail "$odb is routed but holds no global routes to estimate from; name its SPEF in REPORT_SPEF"
} else {
    # Clock wires are estimated on the layer the tree was built for, where the flow settings name one.
    set clock_layer ""
    if {[info exists cts_wire_layer]} {
        set_wire_rc -clock -layer $clock_estimate_layer
        set clock_layer ", clock wires on $cts_wire_layer"
    }
    estimate_parasitics -placement
    set parasitics "estimate_parasitics -placement (the database is not routed)$clock_layer"
}
sta::find_timing

# Sinks: register clock pins and SRAM clock pins, by their names in the timing network
proc timing_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { fail "no pin $name in the timing network" }
    set ::pin_of([get_full_name $pin]) $pin
    return $pin
}

set registers {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master findMTerm clk] eq "NULL"} { fail "macro [$inst getName] ([$master getName]) has no clk pin" }
        lappend srams [get_full_name [timing_pin "[$inst getName]/clk"]]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        lappend registers [get_full_name [timing_pin "[$inst getName]/CLK"]]
    }
}
if {![llength $srams]} { fail "no SRAM in $odb" }
if {![llength $registers]} { fail "no register in $odb" }

# {clock {corner ps}}: the arrival of the rising clock edge at a pin, midway between early and late
proc arrivals {pin} {
    set times {}
    foreach vertex [$pin vertices] {
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
                set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
                dict lappend times [list $clock $corner] $time
            }
            $paths finish
        }
    }
    set found {}
    dict for {key values} $times {
        dict set found {*}$key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    }
    return $found
}

set unclocked {}
foreach name [concat $registers $srams] {
    set found [arrivals $pin_of($name)]
    set arrival($name) $found
    set clocks [dict keys $found]
    if {![llength $clocks]} { lappend unclocked $name; continue }
    foreach clock $clocks {
        foreach corner $corners {
            if {![dict exists $found $clock $corner]} { lappend unclocked "$name ($clock at $corner)" }
        }
    }
}

# Statistics of a group of pins on one clock at one corner
proc spread {pins clock corner} {
    set values {}
    foreach name $pins {
        if {[dict exists $::arrival($name) $clock $corner]} { lappend values [list [dict get $::arrival($name) $clock $corner] $name] }
    }
    if {![llength $values]} { return {} }
    set values [lsort -real -index 0 $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + [lindex $value 0]}] }
    lassign [lindex $values 0] min early
    lassign [lindex $values end] max late
    return [list count [llength $values] min $min mean [expr {$sum / [llength $values]}] max $max skew [expr {$max - $min}] early $early late $late]
}

# Clock network pins, traced from each clock port through buffers, inverters and clock gates
proc network_pins {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no clock port $port" }
    lappend ::clock_drivers $port
    set frontier [list [$bterm getNet]]
    set seen {}
    set pins {}
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set name [get_full_name [timing_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]
                dict set pins $name $master
                if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} { lappend ::clock_drivers $name }
                if {![$iterm isInputSignal]} continue
                if {[string match ICG* $master]} {
                    if {[[$iterm getMTerm] getName] ne "CLK"} continue
                } elseif {![regexp {^(BUF|INV|CKINV|HB[0-9])} $master]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set frontier $next
    }
    return $pins
}

set clock_drivers {}
foreach clock {clk hclk} { set network($clock) [network_pins $block $clock] }

# Every net of the clock network carries parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated {}
foreach line [split $text "\n"] {
    set line [string map {\\ {}} [string trim $line]]
    if {$line ne "" && ![string match "Found *" $line]} { dict set unannotated $line 1 }
}
set bare {}
foreach driver $clock_drivers {
    if {[dict exists $unannotated $driver]} { lappend bare $driver }
}
if {[llength $bare]} { fail "no parasitics on [llength $bare] clock nets, driven by [join [lrange $bare 0 4] {, }]" }

# Report
file mkdir $report_dir
set report [open $report_dir/clock_tree.rpt w]
proc say {line} {
    puts $line
    puts $::report $line
}
say "clock_tree: database $odb, mode func, clocks propagated, parasitics by $parasitics"
say "clock_tree: arrivals are of the rising edge at the pin, midway between early and late, with the SDC's derates"
set missing {}

# Insertion delay and skew
set groups [list clk $registers clk_sram $srams hclk $registers]
foreach corner $corners {
    foreach {group pins} $groups {
        set clock [expr {$group eq "hclk" ? "hclk" : "clk"}]
        set figures [spread $pins $clock $corner]
        if {![llength $figures]} { lappend missing "$group at $corner"; continue }
        dict with figures {
            say [format "clock_tree %s %s skew_ps %.1f min_ps %.1f mean_ps %.1f max_ps %.1f sinks %d" $corner $group $skew $min $mean $max $count]
        }
        say "  earliest [dict get $figures early], latest [dict get $figures late]"
    }
}

# SRAM lead over the flops that drive each SRAM's inputs
set lead_problems {}
foreach name $srams {
    set inputs {}
    foreach pin [get_pins -of_objects [$pin_of($name) instance] -filter "direction==input"] {
        if {[get_full_name $pin] ne $name} { lappend inputs $pin }
    }
    set drivers {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {![regexp {^(DFF|SDF|DHL|DLL)} [get_property [$pin instance] ref_name]]} continue
        set driver [get_full_name $pin]
        lappend drivers $driver
        if {![info exists arrival($driver)]} { set arrival($driver) [arrivals $pin] }
    }
    if {![llength $drivers]} { fail "no flop drives the inputs of $name" }
    set sram [file dirname $name]
    foreach corner $corners {
        if {![dict exists $arrival($name) clk $corner]} continue
        set figures [spread $drivers clk $corner]
        if {![llength $figures]} { lappend missing "drivers of $name at $corner"; continue }
        set sram_ps [dict get $arrival($name) clk $corner]
        set lead [expr {[dict get $figures mean] - $sram_ps}]
        lappend leads($corner) $lead
        say [format "clock_tree %s clk_sram_lead %s lead_ps %.1f sram_ps %.1f drivers_mean_ps %.1f drivers %d" \
            $corner $sram $lead $sram_ps [dict get $figures mean] [dict get $figures count]]
        if {$corner eq "ss" && ($lead < $lead_min || $lead > $lead_max)} {
            lappend lead_problems [format "%s %.1f ps" $sram $lead]
        }
    }
}
foreach corner $corners {
    if {![info exists leads($corner)]} { lappend missing "SRAM lead at $corner"; continue }
    say [format "clock_tree %s clk_sram_lead min_ps %.1f max_ps %.1f srams %d" $corner \
        [tcl::mathfunc::min {*}$leads($corner)] [tcl::mathfunc::max {*}$leads($corner)] [llength $leads($corner)]]
}
say "clock_tree: SRAM lead (mean arrival of the driving flops less the SRAM's) is judged at ss only, from $lead_min to $lead_max ps"

# Slew at every pin of the clock network, worst pins first
set worst_count 10
foreach clock {clk hclk} {
    set pins $network($clock)
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        set slews {}
        dict for {name master} $pins {
            set pin $pin_of($name)
            set worst ""
            foreach vertex [$pin vertices] {
                foreach rf {rise fall} {
                    set slew [string trim [$vertex slew_scenes_string $rf [list $scene] max 0 2]]
                    if {![string is double -strict $slew]} { fail "no slew at $name at $corner" }
                    if {$worst eq "" || $slew > $worst} { set worst $slew }
                }
            }
            lappend slews [list $worst $name $master]
        }
        if {![llength $slews]} { lappend missing "slew of $clock at $corner"; continue }
        set slews [lsort -real -decreasing -index 0 $slews]
        set sum 0.0
        foreach entry $slews { set sum [expr {$sum + [lindex $entry 0]}] }
        say [format "clock_tree %s %s slew_max_ps %.1f slew_mean_ps %.1f pins %d" $corner $clock \
            [lindex $slews 0 0] [expr {$sum / [llength $slews]}] [llength $slews]]
        foreach entry [lrange $slews 0 [expr {$worst_count - 1}]] {
            lassign $entry slew name master
            say [format "  %7.1f ps  %s (%s)" $slew $name $master]
        }
    }
}
say "clock_tree: clock slew is reported, not judged, because the SDC sets no clock-path transition limit"

# Verdict
foreach name [lrange $unclocked 0 9] { say "clock_tree: no propagated clock at $name" }
close $report
set problems {}
if {[llength $unclocked]} {
    lappend problems "no propagated clock at [llength $unclocked] of [llength [concat $registers $srams]] register and SRAM clock pins, first [lindex $unclocked 0]"
}
if {[llength $missing]} { lappend problems "missing sections: [join $missing {, }]" }
if {[llength $lead_problems]} { lappend problems "SRAM lead at ss outside $lead_min to $lead_max ps: [join $lead_problems {; }]" }
if {[llength $problems]} { fail [join $problems " | "] }
puts "clock_tree: pass, report in $report_dir/clock_tree.rpt"
