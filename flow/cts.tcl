source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

# CORNERS
# Setup is repaired at the slow corner and hold at both, so the fast views are read beside the slow ones.
define_corners slow fast
read_db $flow_dir/place.odb
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HOST CLOCK SPINE
# The fifteen DDR cells at the east pads get a tree of their own: one leaf buffer beside each cell,
# a trunk buffer in the middle of the north and of the south group, and a root between the trunks.
# Every leaf carries the same three pins (the rising-edge flop, the output mux select and the
# inverter of the falling-edge flop), so the pads see matched clock edges. The tree builder keeps
# the spine because it is marked dont_touch.
set host_net NULL
foreach inst [$block getInsts] {
  if {[string match *u_clock_mux_host*u_cell [$inst getName]]} {
    set host_net [[$inst findITerm X] getNet]
    set host_mux $inst
  }
}
if {$host_net eq "NULL"} {
  error "no host clock mux"
}
foreach inst [$block getInsts] {
  if {[regexp {u_video_out[^a-z0-9_]+u_ddr_([a-z]+(_[0-9]+)?)[^a-z0-9_]} [$inst getName] -> cell]} {
    lappend ddr_cell($cell) $inst
  }
}
if {[array size ddr_cell] != 15} {
  error "expected 15 DDR cells, found [array size ddr_cell]"
}

proc micron {value} {
  return [expr {$value / double($::dbu)}]
}

# The cells stay dont_touch from placement on, except while their clock pins are moved over.
foreach cell [array names ddr_cell] {
  foreach inst $ddr_cell($cell) {
    unset_dont_touch [$inst getName]
  }
}

# Synthesis clocks the falling-edge flops of all cells through one shared inverter. Each cell gets
# its own inverter instead, so that the cells stay alike and no net carries fifteen clock pins.
set inverter_master [[ord::get_db] findMaster $ddr_clock_inverter]
set shared_inverters {}
set spine_cells {}
set spine_nets {}
foreach cell [lsort [array names ddr_cell]] {
  set pins {}
  set west_x {}
  foreach inst $ddr_cell($cell) {
    set iterm [$inst findITerm [expr {[[$inst getMaster] isSequential] ? "CLK" : "S"}]]
    set box [$inst getBBox]
    lappend west_x [$box xMin]
    set row_y [$box yMin]
    if {[$iterm getNet] ne $host_net} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          lappend shared_inverters [$driver getInst]
        }
      }
      $iterm disconnect
      set inverter [odb::dbInst_create $block $inverter_master ddr_clock_invert_$cell]
      set inverted [odb::dbNet_create $block ddr_clock_inverted_$cell]
      [$inverter findITerm Y] connect $inverted
      $iterm connect $inverted
      [$inverter findITerm A] connect $host_net
      $inverter setLocation [expr {[$box xMin] - [[$inverter getMaster] getWidth]}] [$box yMin]
      $inverter setPlacementStatus PLACED
      lappend spine_cells $inverter
      lappend spine_nets $inverted
      set iterm [$inverter findITerm A]
    }
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {[llength $pins] != 3} {
    error "DDR cell $cell has [llength $pins] clock pins, expected 3"
  }
  set x [expr {[micron [tcl::mathfunc::min {*}$west_x]] - $ddr_leaf_offset}]
  set leaf [insert_buffer -buffer_cell $ddr_leaf_buffer -load_pins [get_pins $pins] \
    -location [list $x [micron $row_y]] -buffer_name ddr_clock_leaf_$cell -net_name ddr_clock_$cell]
  set leaf [$block findInst [get_full_name $leaf]]
  lappend spine_cells $leaf
  lappend spine_nets [[$leaf findITerm X] getNet]
  set leaf_name($cell) [$leaf getName]
  set leaf_y($cell) [micron $row_y]
  set leaf_x($cell) $x
}

# The shared inverter is left without loads.
foreach inverter [lsort -unique $shared_inverters] {
  set output [[$inverter findITerm Y] getNet]
  if {[llength [$output getITerms]] > 1} {
    error "[$inverter getName] still clocks other flops"
  }
  odb::dbInst_destroy $inverter
  odb::dbNet_destroy $output
}

# The north trunk takes the eight cells from vid_clk down to vid_data[4], the south trunk the
# seven below, so each trunk drives at most eight leaves.
set cells_by_height [lsort -command {apply {{a b} {
  expr {$::leaf_y($a) < $::leaf_y($b) ? 1 : ($::leaf_y($a) > $::leaf_y($b) ? -1 : 0)}
}}} [array names leaf_y]]
set groups [list north [lrange $cells_by_height 0 7] south [lrange $cells_by_height 8 end]]
set trunk_pins {}
set trunk_y {}
foreach {side cells} $groups {
  set inputs {}
  set ys {}
  foreach cell $cells {
    lappend inputs "$leaf_name($cell)/A"
    lappend ys $leaf_y($cell)
  }
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set x [expr {$leaf_x([lindex $cells 0]) - $ddr_trunk_offset}]
  set trunk [insert_buffer -buffer_cell $ddr_trunk_buffer -load_pins [get_pins $inputs] \
    -location [list $x $y] -buffer_name ddr_clock_trunk_$side -net_name ddr_clock_trunk_$side]
  set trunk [$block findInst [get_full_name $trunk]]
  lappend spine_cells $trunk
  lappend spine_nets [[$trunk findITerm X] getNet]
  lappend trunk_pins "[$trunk getName]/A"
  lappend trunk_y $y
}
set root [insert_buffer -buffer_cell $ddr_trunk_buffer -load_pins [get_pins $trunk_pins] \
  -location [list $x [expr {([lindex $trunk_y 0] + [lindex $trunk_y 1]) / 2}]] \
  -buffer_name ddr_clock_root -net_name ddr_clock_root]
set root [$block findInst [get_full_name $root]]
lappend spine_cells $root
lappend spine_nets [[$root findITerm X] getNet]
# PAD DRIVERS
# The output pad's rise time follows its input slew, its fall time hardly does, so a slow edge
# at c2p widens the gap between data and forwarded clock. Each pad gets a strong buffer beside
# its DDR cell, whose edge at c2p is the sharpest the kit's cells give.
foreach cell [lsort [array names ddr_cell]] {
  set mux NULL
  foreach inst $ddr_cell($cell) {
    if {[string match *u_mux [$inst getName]]} {
      set mux $inst
    }
  }
  if {$mux eq "NULL"} {
    error "DDR cell $cell has no output mux"
  }
  set pad_pin {}
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      lappend pad_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $pad_pin] != 1} {
    error "DDR cell $cell drives [llength $pad_pin] pads"
  }
  set box [$mux getBBox]
  set pad [lindex [split [lindex $pad_pin 0] /] 0]
  unset_dont_touch $pad
  set driver [insert_buffer -buffer_cell $ddr_pad_driver -load_pins [get_pins $pad_pin] \
    -location [list [micron [$box xMin]] [micron [$box yMin]]] \
    -buffer_name ddr_pad_driver_$cell -net_name ddr_pad_$cell]
  set_dont_touch $pad
  set driver [$block findInst [get_full_name $driver]]
  lappend spine_cells $driver
  lappend spine_nets [[$driver findITerm X] getNet]
}

# CENTERING
# Data rising against vid_clk falling is the late case, data falling against vid_clk rising the
# early one, and the two miss the window by unequal amounts. A delay cell before the select of
# vid_clk's own mux moves both of its edges later, which evens out the setup and hold margins.
set select [get_pins -quiet *u_video_out*u_ddr_clk*u_mux/S]
if {[llength $select] != 1} {
  error "expected one vid_clk mux select, found [llength $select]"
}
set box [[$block findInst [get_full_name [get_cells -of_objects $select]]] getBBox]
set delay [insert_buffer -buffer_cell $ddr_clock_delay_cell -load_pins $select \
  -location [list [micron [$box xMin]] [micron [$box yMin]]] \
  -buffer_name ddr_clock_delay -net_name ddr_clock_delayed]
set delay [$block findInst [get_full_name $delay]]
lappend spine_cells $delay
lappend spine_nets [[$delay findITerm X] getNet]

# The host clock mux moves beside the spine's root, so that after the tree is built the root can
# hang on the mux output itself.
set box [$root getBBox]
$host_mux setLocation [expr {[$box xMin] - [[$host_mux getMaster] getWidth]}] [$box yMin]

global_connect
detailed_placement
foreach inst $spine_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
}
foreach net $spine_nets {
  set_dont_touch [$net getName]
}
foreach cell [array names ddr_cell] {
  foreach inst $ddr_cell($cell) {
    set_dont_touch [$inst getName]
  }
}
puts "Host clock spine: [llength $spine_cells] buffers for [array size ddr_cell] DDR cells"

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so clusters stay at 8 sinks.
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size {*}$cts_tool_options

# SPINE ROOT
# The tree builder gives the host clock two buffers from the mux before the spine's root, which
# add to the path that the data and vid_clk share. Clocks as data earn no credit for shared
# buffers at sign-off, so every such buffer widens the window that the pins must meet. The root
# goes back onto the mux output.
set root_input [$root findITerm A]
unset_dont_touch [$root getName]
$root_input disconnect
$root_input connect $host_net
set_dont_touch [$root getName]

# TIMING REPAIR
# Port delays count from the mean clock arrival once the tree exists, so the constraints are read again.
read_constraints
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement

# POWER RECOVERY
# The video pins miss their window by what the pads and the clock spine set, and a recovery that
# sees their negative slack gives nothing back, so their setup paths are left out of it.
if {$power_recovery_percent > 0} {
  set video_pads [get_pins {u_pad_vid_data_*/c2p u_pad_vid_fval/c2p u_pad_vid_lval/c2p}]
  set_false_path -setup -through $video_pads
  repair_timing -recover_power $power_recovery_percent -setup_margin $power_recovery_margin
  unset_path_exceptions -setup -through $video_pads
  repair_timing -hold -hold_margin $cts_hold_margin
  detailed_placement
}
check_placement

write_stage cts

# REPORTS
set report [open $flow_dir/cts_report.txt w]
puts $report "Clock trees of $top"
puts $report ""
write_slacks $report
puts $report ""
close $report
report_ddr_spine $flow_dir/cts_report.txt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 3 >> $flow_dir/cts_report.txt
  report_clock_skew -scenes $corner -digits 3 >> $flow_dir/cts_report.txt
}
report_checks -path_delay max -scenes {slow shift_slow} -group_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $flow_dir/cts_report.txt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 1 -format full_clock_expanded \
  -digits 3 >> $flow_dir/cts_report.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/cts_report.txt
report_design_area >> $flow_dir/cts_report.txt
