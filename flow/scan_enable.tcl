# Paths from the shift enable, in the flow's functional mode from the clock tree on
#
# The flow leaves scan_en free in mode func, so that repair buffers its net and the shift paths get
# hold repair. Sign-off times no path from scan_en: it is held at 0 in func and at 1 in shift. Timed
# at the functional period, its buffer tree to 18,939 scan enables missed by up to 953 ps at
# placement and would have set the repair's goals, so its paths are cut here; the net is still
# repaired for slew and capacitance.
proc untime_scan_enable {} {
    # scan_en paths: sign-off holds the enable constant in every mode, so none of them is timed there
    set_false_path -from [get_ports scan_en]
}
