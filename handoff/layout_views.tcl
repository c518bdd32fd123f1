source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count [from_env THREADS $thread_count]

set handoff_dir [from_env HANDOFF_DIR build/handoff]
file mkdir $handoff_dir
read_db $flow_dir/eco.odb

# ABSTRACT
# Every layer that the chip uses is blocked over the die, TopMetal2 up to the seal ring. A parent
# design sees the bond pad pins and no room to route.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef

# NETLISTS
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[physical_only $master]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog $handoff_dir/${top}_physical.v
write_verilog -remove_cells $physical_masters $handoff_dir/$top.v

# PARASITICS
# The route stage's rules hold one model, the nominal one, which gives the typical file. The slow
# and fast files scale its resistance and capacitance by 1.12 and 0.88, the spread of the kit's
# max and min rule sets about their nominal set on this layout.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_tool_options
write_spef $handoff_dir/${top}_typ.spef

proc scale_spef {source target factor} {
  set input [open $source]
  set output [open $target w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\*(R|C)_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> kind value unit]} {
      set line [format "*%s_UNIT %.4g %s" $kind [expr {$value * $factor}] $unit]
    }
    puts $output $line
    if {[string match "\*NAME_MAP*" $line]} {
      break
    }
  }
  fcopy $input $output
  close $input
  close $output
}
scale_spef $handoff_dir/${top}_typ.spef $handoff_dir/${top}_slow.spef 1.12
scale_spef $handoff_dir/${top}_typ.spef $handoff_dir/${top}_fast.spef 0.88
