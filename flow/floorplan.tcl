# Floorplan: outline, macro columns, rows, taps and pins
source flow/setup.tcl

read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]

# Outline
proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-9) * $grid}] }
proc snap_to {value grid offset} { return [expr {$offset + ceil(($value - $offset) / $grid - 1e-9) * $grid}] }

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
puts [format "floorplan: standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

if {[llength $die_size]} {
    lassign $die_size die_width die_height
    lassign $core_size core_width core_height
} else {
    # Sizing rule of the first floorplan; the result is then frozen in the settings.
    set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
    set core_height [expr {sqrt($core_target / $aspect_ratio)}]
    set core_width [expr {$core_target / $core_height}]
    # Rows: the top edge must fall on the 48 nm grid of the macros' M4 pins.
    set rows [expr {int(ceil($core_height / $row_height))}]
    while {abs(fmod(($core_margin + $rows * $row_height) * 1000, 48)) > 0.5} { incr rows }
    set core_height [expr {$rows * $row_height}]
    set core_width [snap_up $core_width 0.216]
    # A mirrored copy keeps its pins on track when each side is 24 nm plus a multiple of 192 nm.
    set die_width [snap_to [expr {$core_width + 2 * $core_margin}] 0.192 0.024]
    set die_height [snap_to [expr {$core_height + 2 * $core_margin}] 0.192 0.024]
    puts [format "floorplan: sized core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
}
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
puts [format "floorplan: die 0 0 %.3f %.3f, core %.3f %.3f %.3f %.3f" $die_width $die_height $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks
# M6 and M7 start at 12 nm like M4 and M5, so every pin slot lies on a track of its layer in a mirrored copy too.
source $platform/openRoad/make_tracks.tcl
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] in {M6 M7}} { odb::dbTrackGrid_destroy $grid }
}
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064
make_tracks M7 -x_offset 0.012 -x_pitch 0.064 -y_offset 0.012 -y_pitch 0.064

# Macro columns
proc find_macro {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [name_matches $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "macro pattern $pattern matches [llength $found] instances" }
    return [lindex $found 0]
}

set fixed_width 0.0
set weights 0.0
foreach column $macro_plan {
    lassign $column kind name value
    switch $kind {
        logic { set weights [expr {$weights + $value}] }
        channel { set fixed_width [expr {$fixed_width + $value}] }
        macro - stack {
            set inst [find_macro [lindex $value 0]]
            set fixed_width [expr {$fixed_width + [snap_up [expr {[[$inst getMaster] getWidth] / 1000.0}] 0.216]}]
        }
    }
}
set logic_width [expr {$core_width - $fixed_width}]
if {$logic_width <= 0} { error "macro columns and channels ($fixed_width um) do not fit in the core" }

set x $core_x0
set placed {}
set regions {}
foreach column $macro_plan {
    lassign $column kind name value orientation
    switch $kind {
        logic {
            set width [snap_down [expr {$logic_width * $value / $weights}] 0.216]
            dict set regions $name [list $x [expr {$x + $width}]]
            set x [expr {$x + $width}]
        }
        channel {
            dict set regions $name [list $x [expr {$x + $value}]]
            set x [expr {$x + $value}]
        }
        macro - stack {
            set x [expr {$core_x0 + [snap_up [expr {$x - $core_x0}] 0.216]}]
            set top $core_y1
            foreach pattern $value {
                set inst [find_macro $pattern]
                set master [$inst getMaster]
                set width [expr {[$master getWidth] / 1000.0}]
                set height [expr {[$master getHeight] / 1000.0}]
                set y [expr {$top - $height}]
                place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
                $inst setPlacementStatus FIRM
                lappend placed [$inst getName]
                puts [format "macro %-8s %-40s %s at %.3f %.3f" $name [$inst getName] $orientation $x $y]
                set top [expr {$y - $stack_gap}]
            }
            dict set regions $name [list $x [expr {$x + $width}]]
            set x [expr {$x + [snap_up $width 0.216]}]
        }
    }
}
puts [format "floorplan: columns end at %.3f, core edge %.3f" $x $core_x1]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch -exact $placed [$inst getName]] < 0} {
        error "macro [$inst getName] has no column in the plan"
    }
}

# Rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
proc ports_matching {patterns} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return [lsort -dictionary $names]
}

proc pin_size {layer edge} {
    set width [dict get {M4 0.024 M5 0.024 M6 0.032 M7 0.032} $layer]
    set length [expr {$width * 10}]
    return [expr {$edge in {south north} ? [list $width $length] : [list $length $width]}]
}

# Spreads the ports over [from, to] along one edge, on even slots for the upper layer and any slot for the lower.
proc place_group {edge names from to} {
    global pin_slot pin_offset pin_layers_vertical pin_layers_horizontal die_width die_height
    set count [llength $names]
    set first [expr {int(ceil(($from - $pin_offset) / $pin_slot))}]
    set last [expr {int(floor(($to - $pin_offset) / $pin_slot))}]
    if {$first % 2} { incr first }
    set step [expr {($last - $first) / max($count, 1)}]
    if {$step < 1} { error "$count pins do not fit on the $edge edge from $from to $to um" }
    lassign [expr {$edge in {south north} ? $pin_layers_vertical : $pin_layers_horizontal}] upper lower
    set previous $lower
    set slot $first
    foreach name $names {
        set layer [expr {($slot % 2 == 0 && $previous ne $upper) ? $upper : $lower}]
        set along [expr {$pin_offset + $slot * $pin_slot}]
        set size [pin_size $layer $edge]
        set inset [expr {[lindex $size [expr {$edge eq "west" ? 0 : 1}]] / 2}]
        switch $edge {
            south { set location [list $along $inset] }
            north { set location [list $along [expr {$die_height - $inset}]] }
            west { set location [list $inset $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
        set previous $layer
        incr slot $step
    }
}

set assigned {}
foreach group $pin_groups {
    lassign $group edge patterns from span
    set names [ports_matching $patterns]
    if {$from eq "center"} {
        set from [expr {$die_width / 2 - $span}]
        set to [expr {$die_width / 2 + $span}]
    } elseif {$from eq "east"} {
        set to [expr {$core_x1 - 2.0}]
        set from [expr {$to - $span}]
    } elseif {[string match channel:* $from]} {
        lassign [dict get $regions [string range $from 8 end]] from to
        set from [expr {$from + 1.0}]
        set to [expr {$to - 1.0}]
    } else {
        set to $span
    }
    place_group $edge $names $from $to
    lappend assigned {*}$names
}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $assigned [$bterm getName]] < 0} { error "port [$bterm getName] is in no pin group" }
}

write_db $build_dir/floorplan.odb
stage_report floorplan
