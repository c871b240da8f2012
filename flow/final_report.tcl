# Timing and clocks of the final layout on extracted parasitics, at SS and FF
source flow/setup.tcl
source flow/clock_report.tcl
set report_dir $route_dir/reports
open_stage $build_dir/final.odb
load_fast_corner

# Parasitics ahead of the constraints, so the budgets take the register nearest the mean arrival
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $route_dir/final.spef
foreach scene {ss ff} { read_spef -corner $scene $route_dir/final.spef }
set ::clock_tree_built 1
read_mode func
report_clock_tree final
stage_report final
