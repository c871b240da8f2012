# Abstract, netlist and parasitics of the final database, for chip integration
source flow/settings.tcl
set source $::env(VIEWS_ODB)
set views_dir $::env(VIEWS_DIR)
set_thread_count $::env(VIEWS_THREADS)
file mkdir $views_dir
read_db $source
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

# Netlist, without fill and taps
write_verilog -remove_cells [concat $fill_masters $tap_master] $views_dir/obmc.v

# Parasitics
# The kit's extraction rules have one process corner, so SS, TT and FF share one extraction, as in
# sign-off. The via resistances, which the technology LEF leaves out, come with the database: every
# stage of the flow sets the platform's (setRC.tcl).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views_dir/SS.spef
foreach corner {TT FF} { file copy -force $views_dir/SS.spef $views_dir/$corner.spef }

# Supply pins on M8 and M9
# The grid has its pins on M9 only. The M8 straps are made pins here too, in this session alone, so
# the abstract shows the top every strap it may join and leaves M8 and M9 free of obstructions.
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [lindex [$net getBTerms] 0]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $pin setPlacementStatus FIRM
        }
    }
}

# Obstructions
# write_abstract_lef covers each occupied layer whole, the block's own pins included, so a top's router
# could find no access to them. Each layer from M1 to M7 is therefore obstructed over the whole outline
# except the signal pins, each cut out with one track pitch around it.
proc complement {width height holes} {
    set cuts [list 0 $width]
    foreach hole $holes { lappend cuts [lindex $hole 0] [lindex $hole 2] }
    set cuts [lsort -integer -unique $cuts]
    set slabs {}
    foreach x0 [lrange $cuts 0 end-1] x1 [lrange $cuts 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 < $x1 && $hx1 > $x0} { lappend spans [list $hy0 $hy1] }
        }
        set free {}
        set y 0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$y0 > $y} { lappend free [list $y $y0] }
            set y [expr {max($y, $y1)}]
        }
        if {$y < $height} { lappend free [list $y $height] }
        # Slabs with the same free spans merge into one.
        if {[llength $slabs] && [lindex $slabs end 2] eq $free} {
            lset slabs end 1 $x1
        } else {
            lappend slabs [list $x0 $x1 $free]
        }
    }
    set rects {}
    foreach slab $slabs {
        lassign $slab x0 x1 free
        foreach span $free { lappend rects [list $x0 [lindex $span 0] $x1 [lindex $span 1]] }
    }
    return $rects
}

set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set obstruction "  OBS\n"
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set bloat [$layer getPitch]
    set holes {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] ne $layer} continue
                lappend holes [list [expr {max(0, [$box xMin] - $bloat)}] [expr {max(0, [$box yMin] - $bloat)}] \
                    [expr {min($width, [$box xMax] + $bloat)}] [expr {min($height, [$box yMax] + $bloat)}]]
            }
        }
    }
    # Slabs across the edge that holds the pins give the fewer rectangles.
    set across [complement $width $height $holes]
    set along [complement $height $width [lmap hole $holes { lassign $hole x0 y0 x1 y1; list $y0 $x0 $y1 $x1 }]]
    set rects [expr {[llength $along] < [llength $across] ? [lmap rect $along { lassign $rect y0 x0 y1 x1; list $x0 $y0 $x1 $y1 }] : $across}]
    append obstruction "    LAYER $name ;\n"
    foreach rect $rects {
        append obstruction "      RECT [join [lmap value $rect { format %.3f [expr {double($value) / $micron}] }]] ;\n"
    }
}
append obstruction "  END\n"

# Abstract
# The tool's obstructions are replaced by those above. SYMMETRY X Y allows MX, MY and R180, in which
# the pins stay on tracks, since each side of the die is 24 nm plus a multiple of 192 nm.
set written $views_dir/obmc.abstract.lef
write_abstract_lef -bloat_occupied_layers $written
set handle [open $written]
set lines [split [read $handle] "\n"]
close $handle
file delete $written
set text "# obmc abstract, written by make views\n"
set skipping 0
foreach line $lines {
    if {$line eq "  OBS"} {
        append text $obstruction
        set skipping 1
    } elseif {$skipping} {
        if {$line eq "  END"} { set skipping 0 }
    } else {
        append text $line "\n"
        if {[string match "  SIZE *" $line]} { append text "  SYMMETRY X Y ;\n" }
    }
}
if {![string match "*  OBS\n*" $text]} { error "write_abstract_lef wrote no obstructions" }
set handle [open $views_dir/obmc.lef w]
puts -nonewline $handle [string trimright $text "\n"]
puts $handle ""
close $handle
puts "views: abstract [file size $views_dir/obmc.lef] bytes, netlist and SPEF in $views_dir"
