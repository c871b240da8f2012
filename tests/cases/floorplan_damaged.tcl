# Bad input for the floorplan check: a copy of the placed database with a pin, a macro and a cell moved
# where the floorplan rules forbid them. The check must fail on each of the three.
source flow/settings.tcl
read_db $build_dir/placed.odb
set block [ord::get_db_block]

# out_valid onto M4, which cannot reach the north edge
set pin [lindex [[$block findBTerm out_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set top [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M4] [expr {$x - 120}] [expr {$top - 24}] [expr {$x + 120}] $top

# The chroma buffer turned to face east, found by its pattern in the plan
foreach column $macro_plan {
    if {[lindex $column 1] eq "chroma"} { set chroma [lindex $column 2] }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [name_matches $chroma [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
    }
}

# One register pushed against the first macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set macro [$inst getBBox]; break }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$macro xMin] - 300}] [$macro yMin]
        break
    }
}

write_db build/flow/damaged.odb
