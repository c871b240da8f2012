# Timing of the placed design in one mode at the slow corner; MODE names it
source flow/setup.tcl
open_stage $build_dir/placed.odb
set mode $::env(MODE)
read_mode $mode
estimate_parasitics -placement
stage_report placed.$mode
