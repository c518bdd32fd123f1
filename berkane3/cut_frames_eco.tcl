source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $route_thread_count
set start_db [from_env ECO_START_DB build/berkane3/flow/eco.odb]

define_corners slow fast
read_db $start_db
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# NETLIST ACCESS
proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    error "no instance $name"
  }
  return $found
}

proc pin_net {cell pin} {
  set iterm [$cell findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$cell getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc master_of {cell} {
  return [[$cell getMaster] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

proc output_net {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$cell getName] drives no net"
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "the database is not release 2.0's: $message"
  }
}

# A net through any chain of buffers and inverter pairs back to the net that feeds it.
proc source_of {net} {
  set cell [driver $net]
  if {[string match sg13g2_buf_* [master_of $cell]]} {
    return [source_of [pin_net $cell A]]
  }
  if {[string match sg13g2_inv_* [master_of $cell]]} {
    set before [driver [pin_net $cell A]]
    if {[string match sg13g2_inv_* [master_of $before]]} {
      return [source_of [pin_net $before A]]
    }
  }
  return $net
}

# THE NETS OF THE CHANGE
# Each is found from the registers of the RTL and checked against the gates that release 2.0's
# synthesis made for it.
set queue u_core.u_output_queue
set dropped_flop [inst "$queue.output_dropped\$_DFF_PN0_"]
set drop_flop [inst "$queue.drop_frame\$_DFFE_PN0P_"]
set done_flop [inst "$queue.frame_done\$_DFF_PN0_"]
set dropped_next [pin_net $dropped_flop D]
set drop_next [pin_net $drop_flop D]
set done_next [pin_net $done_flop D]
set drop_frame [pin_net $drop_flop Q]

# release_row != 0, a NAND of two NOR4s over the eight bits
set row_nonzero ""
foreach iterm [loads [$block findNet "$queue.release_row\[0\]"]] {
  set cell [$iterm getInst]
  if {[master_of $cell] ne "sg13g2_nor4_1"} {
    continue
  }
  foreach load [loads [output_net $cell]] {
    if {[string match sg13g2_nand2_* [master_of [$load getInst]]]} {
      set row_nonzero [output_net [$load getInst]]
    }
  }
}
expect {$row_nonzero ne ""} "no NAND of NOR4s over release_row"
set row_bits {}
foreach pin {A B} {
  set nor [driver [pin_net [driver $row_nonzero] $pin]]
  expect {[master_of $nor] eq "sg13g2_nor4_1"} "release_row != 0 is not two NOR4s"
  foreach input {A B C D} {
    lappend row_bits [string map {\\ ""} [[pin_net $nor $input] getName]]
  }
}
expect {[lsort $row_bits] eq [lsort [lmap bit {0 1 2 3 4 5 6 7} {string cat $queue.release_row\[$bit\]}]]} \
  "release_row != 0 reads $row_bits"

# output_ready low: the NAND of the output domain's reset and the host side's synchronized state
set host_ready [$block findNet u_core.u_sync_host_ready.sync_stage2]
set output_busy ""
set pending [list $host_ready]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [loads $net] {
    set cell [$iterm getInst]
    if {[string match sg13g2_inv_* [master_of $cell]] || [string match sg13g2_buf_* [master_of $cell]]} {
      lappend pending [output_net $cell]
    } elseif {[string match sg13g2_nand2_* [master_of $cell]]} {
      set other [pin_net $cell [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
      if {[[driver [source_of $other]] getName] eq "u_core.u_reset_output.u_bypass"} {
        set output_busy [output_net $cell]
      }
    }
  }
}
expect {$output_busy ne ""} "no NAND of the output reset and host_ready"

# drain_ready: the AND4 with abort_pending that clears the queue
set drain ""
foreach iterm [loads [$block findNet "$queue.abort_pending"]] {
  if {[string match sg13g2_and4_* [master_of [$iterm getInst]]]} {
    set drain [output_net [$iterm getInst]]
  }
}
expect {$drain ne ""} "no AND4 of drain_ready"
# drain_ready low, the copy that already holds drop_frame's next state at 0 during a drain
set drain_low ""
set hold_gate [driver [pin_net [driver $drop_next] B]]
expect {[master_of $hold_gate] eq "sg13g2_nand3_1"} "drop_frame's hold term is [master_of $hold_gate]"
foreach pin {A B C} {
  set net [pin_net $hold_gate $pin]
  if {$net ne $drop_frame} {
    set cell [driver $net]
    if {[string match sg13g2_inv_* [master_of $cell]] && [source_of [pin_net $cell A]] eq $drain} {
      set drain_low $net
    }
  }
}
expect {$drain_low ne ""} "no inverted drain_ready in drop_frame's hold term"

# frame_start: the receiver's accept is a NAND of it with the synchronized enable
set receiver u_core.u_csi_rx
set start_flop [inst "$receiver.start_pending\$_DFFE_PN0P_"]
set start_gate [driver [pin_net $start_flop D]]
expect {[master_of $start_gate] eq "sg13g2_nand2_1"} "start_pending's next state is [master_of $start_gate]"
set accept_pin ""
foreach pin {A B} {
  set cell [driver [pin_net $start_gate $pin]]
  if {[master_of $cell] eq "sg13g2_nand2_1" && \
      ([[pin_net $cell A] getName] eq "u_core.u_sync_enable.sync_stage2" || \
       [[pin_net $cell B] getName] eq "u_core.u_sync_enable.sync_stage2")} {
    set accept_pin $pin
    set accept_gate $cell
  }
}
expect {$accept_pin ne ""} "no NAND of frame_start and the enable ahead of start_pending"
set frame_start [pin_net $accept_gate [expr {[[pin_net $accept_gate A] getName] eq "u_core.u_sync_enable.sync_stage2" ? "B" : "A"}]]

foreach {what net} [list "release_row != 0" $row_nonzero "output_ready low" $output_busy \
    "drain_ready" $drain "drain_ready low" $drain_low "frame_start" $frame_start \
    "output_dropped next" $dropped_next "drop_frame next" $drop_next "frame_done next" $done_next] {
  puts "ECO: $what is [$net getName]"
}

# SPARE CELLS
# A spare is free while its output is open. Each gate of the change takes the free spare of its
# kind nearest to the cells that it joins.
proc centre {cell} {
  set box [$cell getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc free_spare {member near_cells} {
  set sum_x 0
  set sum_y 0
  foreach cell $near_cells {
    lassign [centre $cell] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $near_cells]}]
  set y [expr {$sum_y / [llength $near_cells]}]
  set best ""
  foreach cell [$::block getInsts] {
    if {![regexp "^spare_(\[0-9\]+)_$member\$" [$cell getName]]} {
      continue
    }
    set open 1
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    if {!$open} {
      continue
    }
    lassign [centre $cell] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $member"
  }
  return $best
}

set used {}
set spare_nets [dict create]
proc take_spare {member function inputs output} {
  set near {}
  foreach {pin net} $inputs {
    lappend near [driver $net]
  }
  foreach iterm [loads $output] {
    lappend near [$iterm getInst]
  }
  set cell [free_spare $member $near]
  unset_dont_touch [$cell getName]
  foreach {pin net} $inputs {
    set iterm [$cell findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      unset_dont_touch [$tie getName]
      $iterm disconnect
    }
    $iterm connect $net
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  regexp {^spare_([0-9]+)_} [$cell getName] -> group
  lappend ::used [list $cell $group $function]
  dict set ::spare_nets [$cell getName] [concat [lmap {pin net} $inputs {set net}] [list $output]]
  return $cell
}

proc move_load {cell pin net} {
  set iterm [$cell findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# Routed length of every signal net, in um.
proc wire_lengths {} {
  set lengths [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    dict set lengths [$net getName] [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $::dbu}]
  }
  return $lengths
}

set before [net_signatures]
set length_before [wire_lengths]
global_route -start_incremental

# OUTPUT RESET BETWEEN LINES (finding 37)
# cut_frame = output_ready low and release_row != 0. While it holds, output_ready low is 1, so
# a mux on its complement gives output_dropped | cut_frame with no constant, and drain_ready low
# gives drop_frame's next state, in which a drain still wins.
set not_cut [new_net eco_cut_frame_n]
set dropped_or_cut [new_net eco_output_dropped_next]
set drop_or_cut [new_net eco_drop_frame_next]
set done_n [new_net eco_frame_done_next_n]
set done_kept [new_net eco_frame_done_next]
move_load $dropped_flop D $dropped_or_cut
move_load $drop_flop D $drop_or_cut
move_load $done_flop D $done_kept
take_spare nand_\[01\] "cut_frame inverted" [list A $output_busy B $row_nonzero] $not_cut
take_spare mux "output_dropped set by cut_frame" [list A0 $output_busy A1 $dropped_next S $not_cut] $dropped_or_cut
take_spare mux "drop_frame set by cut_frame unless drained" [list A0 $drain_low A1 $drop_next S $not_cut] $drop_or_cut
take_spare inv "frame_done next state inverted" [list A $done_next] $done_n
take_spare nor_\[01\] "frame_done held off by drop_frame" [list A $done_n B $drop_frame] $done_kept

# FRAME START WHILE DISABLED (finding 39)
# start_pending is set by every frame start, the enable aside.
set start_n [new_net eco_frame_start_n]
move_load $start_gate $accept_pin $start_n
take_spare inv "frame_start inverted into start_pending" [list A $frame_start] $start_n

read_constraints

# ROUTING
# Only Metal1 to Metal5 change: no cell moves, no filler is touched, and an antenna is mended in
# the routing, never by a diode.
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
  puts "ECO: reroute $name"
  incr touched
}
puts "ECO: $touched nets whose pins changed"
global_route -end_incremental
detailed_route -output_drc $flow_dir/eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file $flow_dir/eco_antenna.rpt]
global_connect
check_placement
write_stage eco
write_verilog $flow_dir/eco.v

# SPARE USE
set length_after [wire_lengths]
set rerouted 0
dict for {name length} $length_after {
  if {![dict exists $length_before $name] || abs([dict get $length_before $name] - $length) > 0.001} {
    incr rerouted
  }
}
set table [open $flow_dir/spare_use.csv w]
puts $table "instance,group,master,function,nets,added_wire_um"
foreach entry $used {
  lassign $entry cell group function
  set nets [dict get $spare_nets [$cell getName]]
  set added 0.0
  foreach net $nets {
    set name [$net getName]
    set old [expr {[dict exists $length_before $name] ? [dict get $length_before $name] : 0.0}]
    set share 0
    foreach other $used {
      if {[lsearch -exact [dict get $spare_nets [[lindex $other 0] getName]] $net] >= 0} {
        incr share
      }
    }
    set added [expr {$added + ([dict get $length_after $name] - $old) / $share}]
  }
  puts $table [format "%s,%s,%s,%s,%s,%.1f" [$cell getName] $group [master_of $cell] $function \
    [join [lmap net $nets {$net getName}] " "] $added]
  puts "ECO: spare [$cell getName] (group $group, [master_of $cell]): $function, [format %.1f $added] um"
}
close $table
puts "ECO: [llength $used] spare cells taken, $touched nets whose pins changed, $rerouted nets with new wiring, $antennas antenna violations"

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_tool_options
write_spef $flow_dir/eco.spef
read_spef $flow_dir/eco.spef
set report [open $flow_dir/eco_report.txt w]
puts $report "Metal-only ECO on release 2.0's routed $top: [llength $used] spare cells, $touched nets whose pins changed, $rerouted with new wiring"
puts $report ""
write_slacks $report
puts $report ""
close $report
# Each new net's worst setup and hold path
foreach entry $used {
  set output [output_net [lindex $entry 0]]
  report_checks -path_delay max -scenes slow -through [get_nets [$output getName]] -format full_clock_expanded \
    -digits 3 >> $flow_dir/eco_report.txt
  report_checks -path_delay min -scenes fast -through [get_nets [$output getName]] -format full_clock_expanded \
    -digits 3 >> $flow_dir/eco_report.txt
}
report_checks -path_delay max -scenes {slow shift_slow} -group_path_count 1 -format full_clock_expanded \
  -digits 3 >> $flow_dir/eco_report.txt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 1 -format full_clock_expanded \
  -digits 3 >> $flow_dir/eco_report.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/eco_report.txt
report_ddr_spine $flow_dir/eco_report.txt

if {$antennas > 0} {
  error "the change leaves $antennas antenna violations, which a metal-only change must route away"
}
