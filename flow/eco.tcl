source [file dirname [info script]]/settings.tcl
set_thread_count $route_thread_count

define_corners slow fast
read_db $flow_dir/route.odb
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_tool_options
write_spef $flow_dir/route_extracted.spef
read_spef $flow_dir/route_extracted.spef
set report [open $flow_dir/eco_report.txt w]
puts $report "ECO on the routed $top"
puts $report ""
puts $report "Before"
write_slacks $report
close $report

# REPAIR
set before [net_signatures]
remove_fillers
global_route -start_incremental

# A cell beside a marker that the router could not clear gets a site of room on each side, so the
# legalizer moves it and its nets are routed again with the repaired ones.
set markers [open $flow_dir/route_drc.rpt]
set hemmed {}
foreach {match name} [regexp -all -inline {inst:(\S+)} [read $markers]] {
  lappend hemmed $name
}
close $markers
if {[llength $hemmed] > 0} {
  set_placement_padding -instances [get_cells [lsort -unique $hemmed]] -left 1 -right 1
}

# Extraction finds a few long nets over their slew or load limit that the estimates missed, so the
# design rules are repaired before setup and hold.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# No repair moves the video pins' window, which the pads and the clock spine set, so setup repair
# leaves those paths out and works on the rest.
set video_pads [get_pins {u_pad_vid_data_*/c2p u_pad_vid_fval/c2p u_pad_vid_lval/c2p}]
set_false_path -setup -through $video_pads
repair_timing -setup -setup_margin $eco_setup_margin
unset_path_exceptions -setup -through $video_pads
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement

# The wires of every net whose pins changed or moved are removed, and the router draws them anew.
set after [net_signatures]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "ECO: $touched nets touched"
global_route -end_incremental

# ROUTE AND FILL
route_in_detail eco
filler_placement $filler_cells
global_connect
check_placement
source [file dirname [info script]]/pad_vias.tcl
remove_pad_topvia2

write_stage eco

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_tool_options
write_spef $flow_dir/eco.spef
read_spef $flow_dir/eco.spef
set report [open $flow_dir/eco_report.txt a]
puts $report ""
puts $report "After, $touched nets touched"
write_slacks $report
puts $report ""
close $report
report_ddr_spine $flow_dir/eco_report.txt
report_checks -path_delay max -scenes {slow shift_slow} -group_path_count 1 -format full_clock_expanded \
  -digits 3 >> $flow_dir/eco_report.txt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 1 -format full_clock_expanded \
  -digits 3 >> $flow_dir/eco_report.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/eco_report.txt
report_design_area >> $flow_dir/eco_report.txt
