# Libraries, constraints and stage reports shared by the OpenROAD stages
source flow/settings.tcl
set_thread_count $threads
file mkdir $build_dir $report_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $logic_libs_ss $macro_libs] { read_liberty $lib }

proc open_stage {odb} {
    read_db $odb
}

# Reads a mode's SDC and stops on a constraint that matches nothing.
proc read_mode {mode} {
    global platform
    sta::redirect_string_begin
    set failed [catch {read_sdc constraints/$mode.sdc} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} { error "constraints/$mode.sdc: $message" }
    set unmatched [regexp -all -line {^\[?WARNING STA-[0-9]+\]? .*(not found|matches nothing|no .* match)} $text]
    if {$unmatched} { error "constraints/$mode.sdc: $unmatched constraint(s) match nothing" }
    # The flow leaves the shift enable free in the functional mode, so that its net is buffered and
    # the shift paths get hold repair; held at 0, it was one unbuffered net on 18,939 scan flops
    # (run 012). Its own paths are cut here: sign-off holds it at 0 in func and times its tree only in
    # shift, at 5 ns. Timed at the functional period, that tree missed by up to 953 ps at placement
    # and set the goals of every repair (run 013).
    if {$mode eq "func"} {
        unset_case_analysis [get_ports scan_en]
        set_false_path -from [get_ports scan_en]
    }
    source $platform/setRC.tcl
}

# Unconstrained endpoints and unclocked registers
# Before stitching, a scan input that is still open is expected and left out. Scan enable pins are
# left out too, since read_mode cuts the paths from scan_en in the flow's mode func.
proc check_constraints {stage {open_scan_inputs 0}} {
    global report_dir
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set text [sta::redirect_string_end]
    set handle [open $report_dir/$stage.check_setup.rpt w]
    puts -nonewline $handle $text
    close $handle
    # A warning without a list of objects is kept as it stands.
    set kept {}
    set header ""
    set listed 1
    foreach line [concat [split $text "\n"] [list "end"]] {
        if {$line eq ""} continue
        if {![string match " *" $line]} {
            if {!$listed} { lappend kept $header }
            set header $line
            set listed [expr {$line eq "end"}]
            continue
        }
        set listed 1
        if {$open_scan_inputs && [string match */SI [string trim $line]]} continue
        if {[string match */SE [string trim $line]]} continue
        lappend kept "$header [string trim $line]"
    }
    puts "check_setup: [llength $kept] items, report in $report_dir/$stage.check_setup.rpt"
    return [join $kept "\n"]
}

proc stage_report {stage} {
    global report_dir
    set prefix $report_dir/$stage
    report_design_area
    sta::redirect_file_begin $prefix.area.rpt
    report_design_area
    sta::redirect_file_end
    if {[sta::network_is_linked] && [llength [all_clocks]]} {
        sta::redirect_file_begin $prefix.timing.rpt
        puts "wns [sta::format_time [sta::worst_slack_cmd max] 1] ps"
        report_tns -digits 1
        report_wns -digits 1
        report_worst_slack -max -digits 1
        report_worst_slack -min -digits 1
        report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
        report_checks -path_delay min -group_path_count 3 -digits 1
        sta::redirect_file_end
        report_tns -digits 1
        report_wns -digits 1
        report_worst_slack -min -digits 1
    }
}

# Markers in a detailed router's report; no report means none
proc router_markers {file} {
    if {![file exists $file]} { return 0 }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $count
}

proc save_picture {stage} {
    global report_dir
    if {[catch {save_image -resolution 0.5 $report_dir/$stage.png} message]} {
        puts "picture: $message"
    }
}

# Macros inside the core, fixed and apart; every supply pin on its net; each supply net in one piece
proc check_legal {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set problems {}
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
        if {![$master isBlock]} continue
        lappend macros $inst
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "macro [$inst getName] is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "macro [$inst getName] leaves the core"
        }
        if {[$inst getOrient] ni {R0 MY}} { lappend problems "macro [$inst getName] is [$inst getOrient]" }
    }
    foreach a $macros {
        foreach b $macros {
            if {[$a getName] >= [$b getName]} continue
            set p [$a getBBox]
            set q [$b getBBox]
            if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
                lappend problems "macros [$a getName] and [$b getName] overlap"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} { lappend problems "$net: $message" }
    }
    foreach problem [lrange $problems 0 20] { puts "illegal: $problem" }
    if {[llength $problems]} { error "[llength $problems] macro or supply problems" }
}

# Slow and fast corners as the scenes ss and ff, for hold repair at FF beside setup at SS.
# Call it after open_stage and before read_mode: the parasitics estimator sizes its RC tables for the
# scenes that exist when setRC.tcl runs, and a scene added later crashes it. The FF files pair the SS
# files by name, because the kit ships one FF file of RVT combinational cells under two dates.
proc load_fast_corner {} {
    global logic_libs_ss macro_libs
    set logic_libs_ff [lmap lib $logic_libs_ss { string map {_SS_ _FF_} $lib }]
    foreach lib $logic_libs_ff { read_liberty $lib }
    define_scene ss -mode default -liberty [concat $logic_libs_ss $macro_libs]
    define_scene ff -mode default -liberty [concat $logic_libs_ff $macro_libs]
    # The tree builder works in the command scene, which is otherwise the last one defined.
    sta::set_cmd_scene [sta::find_scene ss]
}
