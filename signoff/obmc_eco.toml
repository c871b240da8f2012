# Leakage recovery ECO on the closed block: Vt swaps only, on the same footprints
include = ["signoff/obmc.limits.toml", "signoff/obmc.common.toml"]

[files]
odb = "build/obmc_eco/final.odb"
gds = "build/obmc_eco/final.gds"

[frozen]
start = "build/obmc/final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "A swap gives a cell the master of another Vt in the same place and on the same footprint. netlist is not kept, because it compares masters, and base_layers is not kept, because a swapped cell is another master with other implant layers. The clock tree keeps its masters, and no wire changes."

# Views of the release, written by make views-release from the recovered database
[[rebuilt]]
committed = "views/obmc.lef"
built = "build/views/obmc.lef"

[[rebuilt]]
committed = "views/obmc_ss.lib"
built = "build/views/obmc_ss.lib"

[[rebuilt]]
committed = "views/obmc_ff.lib"
built = "build/views/obmc_ff.lib"
