# Scan flop swap: every DFFHQNx* becomes the SDFHx* of the same drive and Vt, shift enable on scan_en
source flow/setup.tcl
open_stage $build_dir/floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# scan_replace crashes on this kit, so the swap is done on the database.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} { error "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]" }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: swapped $swapped flops"
set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
if {$left} { error "scan: $left flops have no scan twin" }

write_db $build_dir/scan.odb
