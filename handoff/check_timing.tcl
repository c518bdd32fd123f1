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

# Worst slack at the SPI and video pins. Every group must have a timed path.
foreach {label side pins} {
  "spi_mosi, spi_cs_n setup" max {-from {spi_mosi spi_cs_n}}
  "spi_mosi, spi_cs_n hold" min {-from {spi_mosi spi_cs_n}}
  "spi_miso setup" max {-to spi_miso}
  "spi_miso hold" min {-to spi_miso}
  "video pins setup" max {-to {vid_data[*] vid_fval vid_lval}}
  "video pins hold" min {-to {vid_data[*] vid_fval vid_lval}}
} {
  lassign $pins direction ports
  set path [find_timing_paths $direction [get_ports $ports] -path_delay $side]
  if {[llength $path] == 0} {
    fail "$corner: no timed path for $label"
    continue
  }
  puts [format "%s: %-26s slack %7.3f ns" $corner $label [get_property [lindex $path 0] slack]]
}

finish timing
