source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count [from_env THREADS $thread_count]

set handoff_dir [from_env HANDOFF_DIR build/handoff]
set mode [from_env HANDOFF_MODE func]
read_corner_libraries slow
read_db $flow_dir/eco.odb

# The mode's constraints on the routed chip with every clock propagated, as the sign-off times them.
read_sdc [dict get [list func $sdc_file shift $shift_sdc_file] $mode]
set_propagated_clock [all_clocks]
write_sdc $handoff_dir/${top}_$mode.sdc

# The writer names the slow pad library in the analog pad's derate. The library is left open
# again, so that the file serves at every corner. The loads are written in the libraries' pF
# without a unit, so the units are stated at the top, where a reader whose libraries differ
# is warned.
set sdc [open $handoff_dir/${top}_$mode.sdc]
set text [read $sdc]
close $sdc
regsub -all {get_lib_cells \{[^/{}]+/} $text "get_lib_cells \{*/" text
regsub {\ncurrent_design } $text "\nset_units -time ns -capacitance pF\ncurrent_design " text
set sdc [open $handoff_dir/${top}_$mode.sdc w]
puts -nonewline $sdc $text
close $sdc
