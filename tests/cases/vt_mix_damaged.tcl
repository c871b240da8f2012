# Bad input for the Vt-mix limits: a copy of REPORT_ODB with every standard cell in SLVT, on its own footprint.
# openroad -no_init -exit tests/cases/vt_mix_damaged.tcl, with REPORT_ODB and DAMAGED_ODB set
read_db $::env(REPORT_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^(.*)_(L|R)$} [$master getName] -> stem]} continue
    set twin [$db findMaster ${stem}_SL]
    if {$twin eq "NULL" || ![$inst swapMaster $twin]} { error "damaged: [$inst getName] has no SLVT twin of [$master getName]" }
    incr swapped
}
puts "damaged: $swapped cells in SLVT"

write_db $::env(DAMAGED_ODB)
