# Timing view of the final database at one corner, and the mode's SDC as this session reads it
# The corner (SS, TT or FF) and the mode come from VIEWS_CORNER and VIEWS_MODE. VIEWS_LIBERTY, if set,
# names the Liberty file to write.
source flow/settings.tcl
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views_dir $::env(VIEWS_DIR)
set_thread_count $::env(VIEWS_THREADS)
suppress_message STA 1212

# One corner only: with several loaded, write_timing_model gave the fast view the slow corner's
# clock-to-output, which hides hold misses at the top.
foreach lib $logic_libs_ss {
    set file [string map [list _SS_ _${corner}_] $lib]
    if {![file exists $file]} { error "corner $corner: no Liberty $file" }
    read_liberty $file
}
foreach lib $macro_libs { read_liberty $lib }
read_db $::env(VIEWS_ODB)
read_spef $views_dir/$corner.spef

# Constraints, with the tree built and without the inputs' driving cell
set ::clock_tree_built 1
set ::timing_views 1
sta::redirect_string_begin
set failed [catch {source constraints/$mode.sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} { error "constraints/$mode.sdc: $message" }
if {[regexp -line {^\[?WARNING STA-[0-9]+\]? .*(not found|matches nothing|no .* match)} $text line]} {
    error "constraints/$mode.sdc: $line"
}
set_propagated_clock [all_clocks]
write_sdc $::env(VIEWS_SDC)

if {![info exists ::env(VIEWS_LIBERTY)] || $::env(VIEWS_LIBERTY) eq ""} { exit }

# Timing view
# write_timing_model sets the port loads aside and takes each output's delay without them, but the
# timer keeps the parasitics it reduced with the SDC's loads, which doubled the load in every
# clock-to-output table (10 to 27 ps at SS, run 014). The loads are cleared and the SPEF read again.
set_load 0 [get_ports -filter "direction == output" *]
read_spef $views_dir/$corner.spef
set library obmc_[string tolower $corner]
set written $views_dir/$library.model.lib
write_timing_model -library_name $library -cell_name obmc $written
set handle [open $written]
set text [read $handle]
close $handle
file delete $written

# Supply pins
# write_timing_model gives VDD and VSS as plain inputs. They become pg_pin groups with a voltage map,
# as in the kit's views of cells and SRAMs.
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} { error "the timing model has no nom_voltage" }
regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0);" text
foreach {name type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set group "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
    if {[regsub $pattern $text $group text] != 1} { error "the timing model has no plain pin $name" }
}
set handle [open $::env(VIEWS_LIBERTY) w]
puts $handle "/* obmc timing view, mode $mode at $corner, written by make views */"
puts -nonewline $handle $text
close $handle
puts "views: $::env(VIEWS_LIBERTY), [file size $::env(VIEWS_LIBERTY)] bytes"
