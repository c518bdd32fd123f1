source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count [from_env THREADS $thread_count]

set handoff_dir [from_env HANDOFF_DIR build/handoff]
set corner [from_env HANDOFF_CORNER slow]
read_corner_libraries $corner
read_db $flow_dir/eco.odb
read_spef $handoff_dir/${top}_$corner.spef

# Some timers count the board's driving cell into every arc from an input, so the model is
# written from a copy of the constraints without it. The router's timer gives the same model
# either way.
file mkdir $handoff_dir/work
set constraints [open $sdc_file]
set copy [open $handoff_dir/work/func_${corner}_model.sdc w]
while {[gets $constraints line] >= 0} {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $copy $line
  }
}
close $constraints
close $copy
read_sdc $handoff_dir/work/func_${corner}_model.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${top}_$corner -cell_name $top $handoff_dir/${top}_$corner.lib
