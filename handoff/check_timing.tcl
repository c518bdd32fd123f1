source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count [from_env THREADS $thread_count]

set handoff_dir [from_env HANDOFF_DIR build/handoff]
set corner [from_env HANDOFF_CORNER slow]
set spef [from_env CHECK_SPEF $handoff_dir/${top}_$corner.spef]

# NETLIST
# The SPEF is extracted with the antenna diodes in place, so it is read with the netlist that
# holds the physical cells. Only the pad ring's fillers and corners have no Liberty, and no pins.
read_corner_libraries $corner
read_verilog $handoff_dir/${top}_physical.v
link_design $top
set unknown {}
foreach cell [get_cells *] {
  if {[$cell liberty_cell] eq "NULL" && ![regexp {^sg13g2_(Filler[0-9]+|Corner)$} [get_property $cell ref_name]]} {
    lappend unknown [get_full_name $cell]
  }
}
if {[llength $unknown] > 0} {
  fail "$corner: [llength $unknown] instances without a Liberty cell, first [lindex $unknown 0]"
} else {
  pass "$corner: [llength [get_cells *]] instances linked"
}

# PARASITICS
# A driver whose net has no load has no wire and so no parasitics (unused SRAM and receiver outputs).
read_spef $spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "$corner: no annotation report"
} else {
  set loaded {}
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] > 0 || $partial > 0} {
    fail "$corner: [llength $loaded] loaded nets without parasitics (first [lindex $loaded 0]), $partial in part"
  } else {
    pass "$corner: every loaded net annotated from [file tail $spef] ($unannotated drivers without a load)"
  }
}

# TIMING
# The hand-off constraints of mode func, as the sign-off times them.
read_sdc $handoff_dir/${top}_func.sdc
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "%s: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner $setup $hold]
with_output_to_variable text {report_checks -path_delay max -to [get_ports {vid_data[0]}] -format end}
if {![regexp {vid_data\[0\]} $text]} {
  fail "$corner: no path ends at vid_data\[0\]"
}

finish timing
