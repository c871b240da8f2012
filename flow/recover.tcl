# Leakage recovery on the closed database: cells move toward RVT by slack, on the same footprint
# Settings
# Slack kept after a swap, ps: this stage's timing stood within 1.0 ps of sign-off's on the run 014 database
set recover_setup_margin 5
set recover_hold_margin 5
# Passes of both steps: the second retries the swaps that the first undid, and kept 1,554 more on run 014
set recover_passes 2
# Undo rounds of a step, each undoing half of the swaps on broken paths: 14 at most were needed on run 014
set recover_undo_rounds 30
# Steps, each to the next slower Vt
set recover_steps {{SL L} {L R}}

source flow/settings.tcl
set recover_dir [file dirname $build_dir]/obmc_eco
file mkdir $recover_dir

# Each mode is timed in a session of its own, because a second read_sdc keeps the exceptions of the
# first. The stage runs this script once for each step: the shift survey and the swaps on the closed
# database, then the shift check and the report on the recovered one.
if {![info exists ::env(RECOVER_STEP)]} {
    set times {}
    foreach step {survey swap check report} {
        set start [clock seconds]
        exec env RECOVER_STEP=$step openroad -no_init -exit [info script] >@ stdout 2>@ stderr
        lappend times "$step [expr {[clock seconds] - $start}] s"
    }
    set handle [open $route_dir/reports/recover.rpt a]
    puts $handle "\nStep times: [join $times {, }]"
    close $handle
    puts "recover: [join $times {, }]"
    exit
}

# The kit's clock gate passes no rising edge when it is held open (test_mode at 1 in mode shift),
# because the condition of its falling arc disables the default arc, and the registers behind it go
# untimed. The sequential Liberty files are read from copies without that condition, as sign-off reads
# them. Read first, they stand in for the kit's files of the same library name in setup.tcl.
file mkdir $recover_dir/liberty
proc open_gate_view {lib} {
    global recover_dir
    if {![string match *_SEQ_* $lib]} { return $lib }
    set copy $recover_dir/liberty/[file tail $lib]
    set handle [open $lib]
    set text [read $handle]
    close $handle
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    return $copy
}
set scenes {ss tt ff}
foreach scene $scenes {
    set libs($scene) [lmap lib $logic_libs_ss { open_gate_view [string map [list _SS_ _[string toupper $scene]_] $lib] }]
}
foreach lib $libs(ss) {
    if {[string match *_SEQ_* $lib]} { read_liberty $lib }
}

source flow/setup.tcl
set report_dir $route_dir/reports
file mkdir $report_dir
set step $::env(RECOVER_STEP)
set mode [dict get {survey shift swap func check shift report func} $step]

# Database and corners
if {$step in {survey swap}} {
    open_stage $build_dir/final.odb
} else {
    open_stage $recover_dir/recover.odb
}
set block [ord::get_db_block]
set db [ord::get_db]
foreach scene {tt ff} {
    foreach lib $libs($scene) { read_liberty $lib }
}
foreach scene $scenes { define_scene $scene -mode default -liberty [concat $libs($scene) $macro_libs] }
sta::set_cmd_scene [sta::find_scene ss]

# Parasitics
# A swap keeps every wire, and the SPEF holds no pin capacitance, so one extraction serves every step.
if {$step eq "survey"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $recover_dir/recover.spef
}
foreach scene $scenes { read_spef -corner $scene $recover_dir/recover.spef }

# Constraints
set ::clock_tree_built 1
read_mode $mode
# read_mode cuts the paths from scan_en in func for the flow's repairs. Sign-off holds it at 0.
if {$mode eq "func"} { set_case_analysis 0 [get_ports scan_en] }

# Shared files of the steps
proc save_data {name value} {
    global recover_dir
    set handle [open $recover_dir/$name w]
    puts $handle $value
    close $handle
}

proc load_data {name} {
    global recover_dir
    set handle [open $recover_dir/$name]
    set value [string trim [read $handle]]
    close $handle
    return $value
}

proc in_ps {seconds} { expr {$seconds * 1e12} }

# Pins over their slew or capacitance limit at each scene, {check scene pin} -> slack (ps or fF)
proc limit_violators {} {
    global scenes
    set found {}
    foreach scene $scenes {
        foreach check {max_slew max_capacitance} {
            sta::redirect_string_begin
            report_check_types -$check -violators -scene $scene -digits 3
            set text [sta::redirect_string_end]
            foreach {line pin slack} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)} $text] {
                dict set found [list $check $scene $pin] $slack
            }
        }
    }
    return $found
}

# Worst slack and failing endpoints of each check at each scene, and the pins over each limit
proc timing_figures {} {
    global scenes
    set figures {}
    foreach scene $scenes {
        foreach {check delay} {setup max hold min} {
            set worst [in_ps [sta::worst_slack_scene [sta::find_scene $scene] $delay]]
            set failing [llength [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
                -group_path_count 1000000 -endpoint_path_count 1]]
            dict set figures $scene $check [list $worst $failing]
        }
        foreach check {max_slew max_capacitance} { dict set figures $scene $check [list 0 0] }
    }
    dict for {key slack} [limit_violators] {
        lassign $key check scene
        lassign [dict get $figures $scene $check] worst count
        dict set figures $scene $check [list [expr {min($worst, $slack)}] [incr count]]
    }
    return $figures
}

# Leakage in mW at SS and TT, all cells and standard cells alone
proc leakage_figures {} {
    set figures {}
    foreach scene {ss tt} {
        set power [sta::design_power [sta::find_scene $scene]]
        set total [expr {[lindex $power 2] * 1e3}]
        set macros [expr {[lindex $power 18] * 1e3}]
        dict set figures $scene [list $total [expr {$total - $macros}]]
    }
    return $figures
}

proc flavour {master} {
    if {![regexp {_(SL|L|R)$} [$master getName] -> vt]} { return "" }
    return $vt
}

# Standard cells by Vt, as the Vt-mix report counts them
proc vt_counts {} {
    global block
    set counts {SL 0 L 0 R 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
        set vt [flavour $master]
        if {$vt ne ""} { dict incr counts $vt }
    }
    return $counts
}

# Cells on the clock network, its buffers and gates and the registers that it clocks. The tree stays as
# built: a register of another Vt would load its leaf net with another clock pin.
proc clock_cells {} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "NULL" && [sta::is_clock $pin]} {
                dict set cells [$inst getName] 1
                break
            }
        }
    }
    return $cells
}

# Twin of a master in another Vt. It must have the same footprint: size, pin names and pin shapes.
proc twin {master vt} {
    global db twins
    set key "[$master getName] $vt"
    if {[info exists twins($key)]} { return $twins($key) }
    set name [regsub {_(SL|L|R)$} [$master getName] _$vt]
    set other [$db findMaster $name]
    if {$other eq "NULL"} { error "recover: $name, the $vt twin of [$master getName], is not in the libraries" }
    if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        error "recover: $name and [$master getName] differ in size"
    }
    if {[pin_shapes $other] ne [pin_shapes $master]} {
        error "recover: $name and [$master getName] differ in pin names or shapes"
    }
    set twins($key) $other
    return $other
}

proc pin_shapes {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$mterm getName] [lsort $shapes]]
    }
    return [lsort -index 0 $pins]
}

proc set_master {inst master} {
    if {![$inst swapMaster $master]} { error "recover: [$inst getName] did not take [$master getName]" }
}

# Worst setup slack of every cell and worst hold slack of every driven net, in ps
proc slack_tables {} {
    global block cell_slack net_hold
    set cell_slack [dict create]
    set net_hold [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set name [$inst getName]
        set worst 1e30
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
            if {$pin eq "NULL"} continue
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $worst} { set worst $slack }
            if {[$iterm isOutputSignal]} {
                set hold [get_property $pin slack_min]
                if {$hold ne ""} { dict set net_hold [$net getName] $hold }
            }
        }
        dict set cell_slack $name $worst
    }
}

proc live_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL"} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Why a cell must keep its Vt, or "" if it may change. Besides its own paths, a slower cell slows the
# output slew of each cell that it drives, and its smaller input pins speed up the cells that drive it.
proc held {inst} {
    global cell_slack net_hold recover_setup_margin recover_hold_margin
    set slack [dict get $cell_slack [$inst getName]]
    if {$slack < 0} { return "on a path that misses setup" }
    if {$slack < $recover_setup_margin} { return "on a path with less than the setup margin" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set other [[$load getInst] getName]
                if {[dict exists $cell_slack $other] && [dict get $cell_slack $other] < $recover_setup_margin} {
                    return "drives a cell on a path with less than the setup margin"
                }
            }
        } elseif {[dict exists $net_hold [$net getName]] && [dict get $net_hold [$net getName]] < $recover_hold_margin} {
            return "loads a net with less than the hold margin"
        }
    }
    return ""
}

# Endpoints below the threshold at each scene, {scene pin} -> slack in ps. With a baseline, only those
# that broke: new below the threshold, or lower than before. A path end is read at once, because the
# next find_timing_paths frees it.
proc low_endpoints {delay threshold {baseline ""} {with_cells 0}} {
    global scenes
    set found [dict create]
    foreach scene $scenes {
        foreach end [find_timing_paths -path_delay $delay -scenes $scene -slack_max $threshold \
            -group_path_count 1000000 -endpoint_path_count 1] {
            set key [list $scene [get_full_name [$end pin]]]
            set slack [in_ps [$end slack]]
            if {$baseline eq ""} {
                dict set found $key $slack
            } elseif {![dict exists $baseline $key] || $slack < [dict get $baseline $key] - 0.01} {
                dict set found $key [expr {$with_cells ? [path_cells $end] : {}}]
            }
        }
    }
    return $found
}

# Cells that can change a path's delay: its own, the other loads of its nets, and the drivers of the
# other inputs of its cells
proc path_cells {end} {
    set cells {}
    foreach pin [[$end path] pins] {
        set net [$pin net]
        if {$net ne "NULL"} {
            foreach load [get_pins -quiet -of_objects $net] {
                if {![$load is_top_level_port]} { dict set cells [get_full_name [$load instance]] 1 }
            }
        }
        if {[$pin is_top_level_port]} continue
        set inst [$pin instance]
        dict set cells [get_full_name $inst] 1
        foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
            set net [$input net]
            if {$net eq "NULL"} continue
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                if {![$driver is_top_level_port]} { dict set cells [get_full_name [$driver instance]] 1 }
            }
        }
    }
    return [dict keys $cells]
}

# Cells that set a pin's slew and load: those on its net, and the drivers of the net driver's inputs
proc net_cells {pin} {
    set cells {}
    set net [$pin net]
    if {$net eq "NULL"} { return {} }
    foreach other [get_pins -quiet -of_objects $net] {
        if {[$other is_top_level_port]} continue
        dict set cells [get_full_name [$other instance]] 1
        if {[get_property $other direction] ne "output"} continue
        foreach input [get_pins -quiet -of_objects [$other instance] -filter "direction == input"] {
            set before [$input net]
            if {$before eq "NULL"} continue
            foreach driver [get_pins -quiet -of_objects $before -filter "direction == output"] {
                if {![$driver is_top_level_port]} { dict set cells [get_full_name [$driver instance]] 1 }
            }
        }
    }
    return [dict keys $cells]
}

proc fanin_cells {pins} {
    return [lmap cell [get_fanin -to [get_pins $pins] -flat -only_cells] { get_full_name $cell }]
}

# Checks the design against the baselines and undoes swaps until nothing is broken. Swaps on paths
# that fell under the setup margin are undone half at a time, those with the least slack before the
# swap first. Returns the undone cells with their reasons.
proc settle {swapped_name label} {
    upvar $swapped_name swapped
    global base_setup base_hold base_limits recover_setup_margin recover_hold_margin recover_undo_rounds
    set undone {}
    for {set round 1} {$round <= $recover_undo_rounds} {incr round} {
        set setup [low_endpoints max $recover_setup_margin $base_setup]
        set hold [low_endpoints min $recover_hold_margin $base_hold]
        set limits {}
        dict for {key slack} [limit_violators] {
            if {![dict exists $base_limits $key] || $slack < [dict get $base_limits $key] - 0.01} { lappend limits [lindex $key 2] }
        }
        puts "recover $label: check $round, [dict size $setup] setup and [dict size $hold] hold endpoints and [llength $limits] pins over a limit broken"
        if {![dict size $setup] && ![dict size $hold] && ![llength $limits]} { return $undone }

        set culprits {}
        foreach pin $limits {
            foreach name [net_cells [sta::find_pin $pin]] {
                if {[dict exists $swapped $name]} { dict set culprits $name "a slew or capacitance limit" }
            }
        }
        if {[dict size $hold]} {
            dict for {key cells} [low_endpoints min $recover_hold_margin $base_hold 1] {
                foreach name $cells { if {[dict exists $swapped $name]} { dict set culprits $name "hold" } }
            }
        }
        set low {}
        dict for {name entry} $swapped {
            lassign $entry inst master before
            if {[live_slack $inst] < $recover_setup_margin} { lappend low [list $name $before] }
        }
        set low [lsort -real -index 1 $low]
        foreach item [lrange $low 0 [expr {max(1, [llength $low] / 2) - 1}]] {
            dict set culprits [lindex $item 0] "setup"
        }
        if {![llength $low] && [dict size $setup]} {
            dict for {key cells} [low_endpoints max $recover_setup_margin $base_setup 1] {
                foreach name $cells { if {[dict exists $swapped $name]} { dict set culprits $name "setup" } }
            }
        }
        # Slews pass on through more than one cell: the last resort is the whole fan-in of the pins.
        if {![dict size $culprits]} {
            set pins [lsort -unique [concat $limits [lmap key [concat [dict keys $setup] [dict keys $hold]] { lindex $key 1 }]]]
            foreach name [fanin_cells $pins] {
                if {[dict exists $swapped $name]} { dict set culprits $name "setup or hold through its slew" }
            }
        }
        if {![dict size $culprits]} {
            error "recover $label: broken pins with no swapped cell in their fan-in: [lrange [dict keys $setup] 0 4] [lrange [dict keys $hold] 0 4] [lrange $limits 0 4]"
        }
        dict for {name why} $culprits {
            lassign [dict get $swapped $name] inst master
            set_master $inst $master
            dict unset swapped $name
            dict set undone $name $why
        }
        puts "recover $label: [dict size $culprits] swaps undone"
    }
    error "recover $label: still broken after $recover_undo_rounds rounds"
}

# Report lines, to the log and the report file
proc say {args} {
    puts $::handle [format {*}$args]
    puts [format {*}$args]
}

if {$step eq "survey"} {
    # Shift before the swaps: baseline, figures, and the cells that this mode holds
    save_data shift.baseline [list [low_endpoints max $recover_setup_margin] [low_endpoints min $recover_hold_margin] \
        [limit_violators]]
    save_data shift.before [timing_figures]
    slack_tables
    set clocks [clock_cells]
    set held_cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [flavour $master] ni {SL L}} continue
        if {[dict exists $clocks [$inst getName]]} continue
        set why [held $inst]
        if {$why ne ""} { dict set held_cells [$inst getName] "in mode shift: $why" }
    }
    save_data shift.held $held_cells
    puts "recover survey: [dict size $held_cells] cells held by mode shift"
}

if {$step eq "swap"} {
    save_data func.before [list [timing_figures] [leakage_figures] [vt_counts]]
    set base_setup [low_endpoints max $recover_setup_margin]
    set base_hold [low_endpoints min $recover_hold_margin]
    set base_limits [limit_violators]
    save_data func.baseline [list $base_setup $base_hold $base_limits]
    set clocks [clock_cells]
    set shift_held [load_data shift.held]

    # Swaps: instance -> original master; reasons: why a cell kept its Vt
    set swaps {}
    set reasons {}
    for {set pass 1} {$pass <= $recover_passes} {incr pass} {
        set kept_in_pass 0
        foreach pair $recover_steps {
            lassign $pair from to
            set label "pass $pass, $from to $to"
            slack_tables
            set swapped {}
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {[$master getType] ne "CORE" || [flavour $master] ne $from} continue
                set name [$inst getName]
                if {[dict exists $clocks $name]} {
                    dict set reasons $name "on the clock network"
                    continue
                }
                if {[dict exists $shift_held $name]} {
                    dict set reasons $name [dict get $shift_held $name]
                    continue
                }
                set why [held $inst]
                if {$why ne ""} {
                    dict set reasons $name $why
                    continue
                }
                dict set swapped $name [list $inst $master [dict get $cell_slack $name]]
                set_master $inst [twin $master $to]
            }
            set tried [dict size $swapped]
            puts "recover $label: $tried swaps"
            dict for {name why} [settle swapped $label] {
                dict set reasons $name "swap undone, it broke $why"
            }
            dict for {name entry} $swapped {
                if {![dict exists $swaps $name]} { dict set swaps $name [[lindex $entry 1] getName] }
                dict unset reasons $name
            }
            incr kept_in_pass [dict size $swapped]
            puts "recover $label: [dict size $swapped] of $tried swaps kept"
        }
        if {!$kept_in_pass} break
    }
    write_db $recover_dir/recover.odb
    save_data swaps $swaps
    save_data reasons $reasons
}

if {$step eq "check"} {
    # Shift after the swaps: undo any that broke this mode
    lassign [load_data shift.baseline] base_setup base_hold base_limits
    set swaps [load_data swaps]
    set reasons [load_data reasons]
    set swapped {}
    dict for {name original} $swaps {
        set inst [$block findInst $name]
        dict set swapped $name [list $inst [$db findMaster $original] [live_slack $inst]]
    }
    set undone [settle swapped "shift check"]
    dict for {name why} $undone {
        dict unset swaps $name
        dict set reasons $name "swap undone in mode shift, it broke $why"
    }
    save_data shift.after [timing_figures]
    if {[dict size $undone]} {
        write_db $recover_dir/recover.odb
        save_data swaps $swaps
        save_data reasons $reasons
    }
    puts "recover shift check: [dict size $undone] swaps undone"
}

if {$step eq "report"} {
    # Function after the swaps, against the baseline of the closed database
    lassign [load_data func.baseline] base_setup base_hold base_limits
    set broken [concat [dict keys [low_endpoints max $recover_setup_margin $base_setup]] \
        [dict keys [low_endpoints min $recover_hold_margin $base_hold]]]
    dict for {key slack} [limit_violators] {
        if {![dict exists $base_limits $key] || $slack < [dict get $base_limits $key] - 0.01} { lappend broken $key }
    }
    if {[llength $broken]} { error "recover report: [llength $broken] endpoints broken in mode func: [lrange $broken 0 4]" }
    lassign [load_data func.before] func_before leakage_before vt_before
    set func_after [timing_figures]
    set leakage_after [leakage_figures]
    set vt_after [vt_counts]
    set shift_before [load_data shift.before]
    set shift_after [load_data shift.after]
    set swaps [load_data swaps]
    set reasons [load_data reasons]

    set handle [open $report_dir/recover.rpt w]
    say "Leakage recovery of [file normalize $build_dir/final.odb], margins: setup %s ps, hold %s ps" \
        $recover_setup_margin $recover_hold_margin
    say ""
    say "Leakage (mW)       before     after  change"
    foreach scene {ss tt} {
        foreach {index what} {0 all 1 cells} {
            set before [lindex [dict get $leakage_before $scene] $index]
            set after [lindex [dict get $leakage_after $scene] $index]
            say "%-3s %-9s %9.4f %9.4f %6.1f%%" [string toupper $scene] $what $before $after \
                [expr {100.0 * ($after - $before) / $before}]
        }
    }
    say "(cells: standard cells alone; the SRAMs have one typical view, so their leakage is the same at every corner)"

    say ""
    say "Swaps by Vt"
    set pairs {}
    dict for {name original} $swaps {
        set inst [$block findInst $name]
        dict incr pairs "[flavour [$db findMaster $original]] -> [flavour [$inst getMaster]]"
    }
    foreach pair [lsort [dict keys $pairs]] { say "  %-9s %7d" $pair [dict get $pairs $pair] }
    say "  %-9s %7d" all [dict size $swaps]

    say ""
    say "Vt mix     before            after"
    set total_before [tcl::mathop::+ {*}[dict values $vt_before]]
    set total_after [tcl::mathop::+ {*}[dict values $vt_after]]
    foreach {vt label} {SL SLVT L LVT R RVT} {
        say "%-5s %7d %6.2f%%   %7d %6.2f%%" $label [dict get $vt_before $vt] [expr {100.0 * [dict get $vt_before $vt] / $total_before}] \
            [dict get $vt_after $vt] [expr {100.0 * [dict get $vt_after $vt] / $total_after}]
    }

    say ""
    say "Worst slack (ps, fF for capacitance) and failing endpoints or pins"
    say "mode  corner check               before           after"
    foreach {label before after} [list func $func_before $func_after shift $shift_before $shift_after] {
        foreach scene $scenes {
            foreach check {setup hold max_slew max_capacitance} {
                lassign [dict get $before $scene $check] worst_before failing_before
                lassign [dict get $after $scene $check] worst_after failing_after
                say "%-5s %-6s %-15s %9.1f (%5d) %9.1f (%5d)" $label [string toupper $scene] $check \
                    $worst_before $failing_before $worst_after $failing_after
            }
        }
    }

    say ""
    say "Cells left in SLVT and LVT, by reason"
    set left {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set vt [flavour $master]
        if {$vt ni {SL L}} continue
        set name [$inst getName]
        dict incr left [list $vt [expr {[dict exists $reasons $name] ? [dict get $reasons $name] : "not tried"}]]
    }
    foreach vt {SL L} {
        foreach key [lsort [dict keys $left]] {
            if {[lindex $key 0] eq $vt} { say "%-4s %7d  %s" $vt [dict get $left $key] [lindex $key 1] }
        }
    }
    close $handle

    write_db $recover_dir/final.odb
    write_def $recover_dir/final.def
    write_verilog -remove_cells [concat $fill_masters $tap_master] $recover_dir/final.v
}
