# Scan enable tree, repaired in mode shift in a session of its own
# Repaired for slew alone, the tree from scan_en to 19,433 scan enables ran 13 buffers deep and missed
# the shift period by 936 ps at SS. The mode's constraints are read into a fresh session, because a
# second read_sdc keeps the exceptions of the first. The repair keeps a margin for the later stages,
# which repair this tree only for slew; repaired to zero it stood at +1.4 ps.
source flow/setup.tcl
open_stage $build_dir/placed.odb
read_mode shift
set_dont_use $dont_use
estimate_parasitics -placement
repair_timing -setup -setup_margin $shift_setup_margin -repair_tns 100
detailed_placement
check_placement -verbose
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
stage_report placed.scan_enable
