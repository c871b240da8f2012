# Port timing of the final database at one corner, as its timing view should give it
# openroad -no_init -exit scripts/views_timing.tcl, with VIEWS_ODB, VIEWS_DIR (the corner's SPEF), VIEWS_CORNER,
# VIEWS_THREADS and VIEWS_TIMING (the file to write) set
source flow/settings.tcl
set corner $::env(VIEWS_CORNER)
set spef $::env(VIEWS_DIR)/$corner.spef
set_thread_count $::env(VIEWS_THREADS)
suppress_message STA 1212
suppress_message STA 1010
foreach file [list $::env(VIEWS_ODB) $spef] {
    if {![file exists $file]} { error "no $file" }
}
file delete $::env(VIEWS_TIMING)

foreach lib $logic_libs_ss { read_liberty [string map [list _SS_ _${corner}_] $lib] }
foreach lib $macro_libs { read_liberty $lib }
read_db $::env(VIEWS_ODB)
read_spef $spef

# Mode func as the views read it. The SPEF is read again so that the SDC's loads reach the parasitics,
# and the derates are unset, because write_timing_model sets them aside and the view carries none.
set ::clock_tree_built 1
set ::timing_views 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
unset_timing_derate

proc ps {seconds} { return [format %.3f [sta::time_sta_ui $seconds]] }

# Worst value of each arc, and whether its worst path passes an SRAM
proc keep {kind port rf clock value path_end} {
    set key [list $kind $port $rf $clock]
    if {[info exists ::worst($key)] && [lindex $::worst($key) 0] >= $value} return
    set sram 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} { set sram 1 }
    }
    set ::worst($key) [list $value $sram]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# Inputs: setup = data delay - capture clock latency + setup time; hold = capture clock latency - data delay
# + hold time, each the worst over the registers the input reaches
foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach rf {rise fall} {
        foreach side {max min} {
            foreach path_end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 20 -endpoint_path_count 1] {
                set edge [$path_end target_clk_edge]
                set clock [get_name [$edge clock]]
                if {[$path_end is_output_delay]} {
                    keep combinational $name $rf $clock 0 $path_end
                    continue
                }
                set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
                set latency [$path_end target_clk_delay]
                set margin [$path_end margin]
                set check [expr {$side eq "max" ? "setup" : "hold"}]_[expr {[$edge transition] eq "^" ? "rising" : "falling"}]
                set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
                keep $check $name $rf $clock [ps $value] $path_end
            }
        }
    }
}

# Outputs: clock to output = arrival at the port less the launching clock edge
foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    set port_load [format %.3f [expr {1e15 * [sta::port_ext_pin_cap $port max]}]]
    foreach rf {rise fall} {
        foreach path_end [find_timing_paths -${rf}_to $port -path_delay max -group_path_count 20 -endpoint_path_count 1] {
            set clock [get_property $path_end startpoint_clock]
            set value [expr {[$path_end data_arrival_time] - [lindex [$clock waveform] 0]}]
            keep rising_edge $name $rf [get_name $clock]@$port_load [ps $value] $path_end
        }
    }
}

set handle [open $::env(VIEWS_TIMING) w]
puts $handle "# kind port transition clock\[@load fF\] value_ps through_sram, corner $corner"
foreach key [lsort [array names worst]] {
    puts $handle "arc [join $key] [join $worst($key)]"
}
puts $handle "end [array size worst]"
close $handle
puts "views_timing: [array size worst] arcs at $corner in $::env(VIEWS_TIMING)"
