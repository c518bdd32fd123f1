source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $route_thread_count
set start_db [from_env ECO_START_DB build/flow/eco.odb]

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
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# NETLIST ACCESS
proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    error "no instance $name"
  }
  return $found
}

proc pin_net {inst_name pin} {
  set iterm [[inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc net {name} {
  set found [$::block findNet $name]
  if {$found eq "NULL"} {
    error "no net $name"
  }
  return $found
}

proc is_buffer {inst} {
  string match {sg13g2_buf_*} [[$inst getMaster] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

# Input pins that a net reaches through buffers, the buffers themselves left out.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[loads [output_net $inst]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

set added {}
set placed_near {}
proc add_cell {name master near} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "cannot add $name ($master)"
  }
  if {[$::block findInst $near] ne "NULL"} {
    set near [$::block findInst $near]
  }
  $cell setLocation {*}[$near getLocation]
  $cell setPlacementStatus PLACED
  lappend ::added $cell
  return $cell
}

proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

proc hook {cell pin net} {
  set iterm [$cell findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[$cell getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

# The copy of a buffered signal with room for new loads, nearest to an instance. Every net of the
# buffer tree that carries the signal is a candidate.
set max_fanout 8                           ;# the cell library's limit
proc roomy_copy {net new_loads near} {
  set root $net
  while {[is_buffer [[driver $root] getInst]]} {
    set root [pin_net [[[driver $root] getInst] getName] A]
  }
  set candidates [list $root]
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    foreach iterm [[lindex $candidates $index] getITerms] {
      if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        lappend candidates [output_net [$iterm getInst]]
      }
    }
  }
  set anchor [[inst $near] getLocation]
  set best ""
  foreach candidate $candidates {
    if {[llength [$candidate getITerms]] - 1 + $new_loads > $::max_fanout} {
      continue
    }
    set location [[[driver $candidate] getInst] getLocation]
    set distance [expr {abs([lindex $location 0] - [lindex $anchor 0]) + abs([lindex $location 1] - [lindex $anchor 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no copy of [$root getName] has room for $new_loads loads"
  }
  return $best
}

# The clock leaf of a tree with the most room for new sinks, nearest to an instance. The tree is
# the one whose leaves clock the given flop, named after the tree's root net.
proc roomy_leaf {flop new_sinks} {
  set clock [pin_net $flop CLK]
  if {![regexp {^clknet_leaf_[0-9]+_(_.*)$} [$clock getName] -> root]} {
    error "$flop is not on a clock leaf: [$clock getName]"
  }
  set anchor [[inst $flop] getLocation]
  set best ""
  set best_distance 0
  foreach candidate [$::block getNets] {
    if {![string match "clknet_leaf_*_$root" [$candidate getName]]} {
      continue
    }
    set sinks [expr {[llength [$candidate getITerms]] - 1}]
    if {$sinks + $new_sinks > $::cts_cluster_size} {
      continue
    }
    set location [[[driver $candidate] getInst] getLocation]
    set distance [expr {abs([lindex $location 0] - [lindex $anchor 0]) + abs([lindex $location 1] - [lindex $anchor 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the tree $root has room for $new_sinks sinks"
  }
  return $best
}

# THE FROZEN NETS
set spi u_core.u_spi_slave
set req_toggle "$spi.req_toggle\$_DFFE_PN0P_"
set read_frame "$spi.read_frame\$_DFFE_PN0P_"
set miso_flop "$spi.shift_out\\\[31\\\]\$_DFF_NN0_"
set toggle_seen [net u_core.u_reg_file.toggle_seen]
set req_toggle_q [net $spi.req_toggle]
set read_frame_q [net $spi.read_frame]
foreach bit {0 1 2 3 4 5} {
  set count($bit) [net "$spi.bit_count\[$bit\]"]
}
set spi_reset [roomy_copy [pin_net $req_toggle RESET_B] 2 $req_toggle]
set frame_clear [roomy_copy [pin_net $read_frame RESET_B] 1 $read_frame]
set miso_clear [roomy_copy [pin_net $miso_flop RESET_B] 1 $miso_flop]
set rising_leaf [roomy_leaf $req_toggle 3]
set falling_leaf [roomy_leaf $miso_flop 1]
puts "ECO: rising SCK leaf [$rising_leaf getName], falling SCK leaf [$falling_leaf getName]"
puts "ECO: SPI reset [$spi_reset getName], frame clears [$frame_clear getName] and [$miso_clear getName]"

set before [net_signatures]
remove_fillers
global_route -start_incremental

# ACKNOWLEDGE SYNCHRONIZER
set ack_stage1 [add_cell "$spi.u_ack_sync.sync_stage1\$_DFF_PN0_" sg13g2_dfrbpq_1 $req_toggle]
set ack_stage2 [add_cell "$spi.u_ack_sync.sync_stage2\$_DFF_PN0_" sg13g2_dfrbpq_1 $req_toggle]
set ack_stage1_q [new_net $spi.u_ack_sync.sync_stage1]
set ack_stage2_q [new_net $spi.u_ack_sync.sync_stage2]
foreach {cell d q} [list $ack_stage1 $toggle_seen $ack_stage1_q $ack_stage2 $ack_stage1_q $ack_stage2_q] {
  hook $cell CLK $rising_leaf
  hook $cell RESET_B $spi_reset
  hook $cell D $d
  hook $cell Q $q
}

set held [new_net $spi.held]
set held_gate [add_cell eco_gate_held sg13g2_xor2_1 $req_toggle]
hook $held_gate A $req_toggle_q
hook $held_gate B $ack_stage2_q
hook $held_gate X $held

# DECISION AT THE 16TH EDGE
set count_low [new_net eco_spi_count_low]
set count_low_gate [add_cell eco_gate_count_low sg13g2_nand4_1 $read_frame]
foreach pin {A B C D} bit {0 1 2 3} {
  hook $count_low_gate $pin $count($bit)
}
hook $count_low_gate Y $count_low
set decision_edge [new_net eco_spi_decision_edge]
set decision_gate [add_cell eco_gate_decision_edge sg13g2_nor3_1 $read_frame]
hook $decision_gate A $count_low
hook $decision_gate B $count(4)
hook $decision_gate C $count(5)
hook $decision_gate Y $decision_edge

set refused_q [new_net $spi.refused]
set refused_n [new_net eco_spi_refused_n]
set refused_next [new_net eco_spi_refused_next]
set refused_mux [add_cell eco_gate_refused_next sg13g2_mux2_1 $read_frame]
hook $refused_mux A0 $refused_q
hook $refused_mux A1 $held
hook $refused_mux S $decision_edge
hook $refused_mux X $refused_next
set refused [add_cell "$spi.refused\$_DFFE_PN0P_" sg13g2_dfrbp_1 $read_frame]
hook $refused CLK $rising_leaf
hook $refused RESET_B $frame_clear
hook $refused D $refused_next
hook $refused Q $refused_q
hook $refused Q_N $refused_n

# REQUEST BLOCK
# The request registers' enable logic takes chip select ORed with the block. The frame clear
# keeps the pad's chip select.
set select [pad_core_net spi_cs_n]
set clear_loads {}
set request_loads {}
foreach load [loads $select] {
  set resets 0
  foreach reached [loads [output_net [$load getInst]]] {
    if {[[$reached getMTerm] getName] eq "RESET_B"} {
      incr resets
    }
  }
  if {$resets > 0} {
    lappend clear_loads $load
  } else {
    lappend request_loads $load
  }
}
if {[llength $clear_loads] != 1 || [llength $request_loads] == 0} {
  error "chip select reaches [llength $clear_loads] clear and [llength $request_loads] request gates"
}
set select_blocked [new_net eco_spi_cs_n_blocked]
set select_gate [add_cell eco_gate_cs_n_blocked sg13g2_or3_1 [[lindex $request_loads 0] getInst]]
hook $select_gate A [[lindex $request_loads 0] getNet]
hook $select_gate B $held
hook $select_gate C $refused_q
hook $select_gate X $select_blocked
foreach load $request_loads {
  puts "ECO: request gate [[$load getInst] getName]/[[$load getMTerm] getName] takes the blocked chip select"
  $load disconnect
  $load connect $select_blocked
}
puts "ECO: frame clear [[[lindex $clear_loads 0] getInst] getName] keeps the pad's chip select"

# DECISION ON SPI_MISO
set busy_next [new_net eco_spi_busy_next]
set busy_window [new_net eco_spi_busy_window]
set busy_window_gate [add_cell eco_gate_busy_window sg13g2_nor3_1 $miso_flop]
hook $busy_window_gate A $count(5)
hook $busy_window_gate B $count(3)
hook $busy_window_gate C $refused_n
hook $busy_window_gate Y $busy_window
set busy_gate [add_cell eco_gate_busy_next sg13g2_and2_1 $miso_flop]
hook $busy_gate A $busy_window
hook $busy_gate B $count(4)
hook $busy_gate X $busy_next
set busy_q [new_net $spi.busy_out]
set busy [add_cell "$spi.busy_out\$_DFF_NN0_" sg13g2_dfrbpq_1 $miso_flop]
hook $busy CLK $falling_leaf
hook $busy RESET_B $miso_clear
hook $busy D $busy_next
hook $busy Q $busy_q

# The data bit's path to the pad is cut at its first buffer, or at the pad.
set data_q [pin_net $miso_flop Q]
set pad_side {}
foreach iterm [$data_q getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
    continue
  }
  lappend pad_side $iterm
}
if {[llength $pad_side] != 1} {
  error "shift_out\[31\] has [llength $pad_side] loads besides the scan chain"
}
set miso_net [new_net eco_spi_miso]
set miso_gate [add_cell eco_gate_miso sg13g2_a21o_2 [inst $miso_flop]]
hook $miso_gate A1 $data_q
hook $miso_gate A2 $refused_n
hook $miso_gate B1 $busy_q
hook $miso_gate X $miso_net
[lindex $pad_side 0] disconnect
[lindex $pad_side 0] connect $miso_net
puts "ECO: spi_miso gate ahead of [[[lindex $pad_side 0] getInst] getName]"

# The constraints name pins by pattern, so they are read once the new cells exist.
read_constraints

# PLACEMENT
# Only the added cells move: every other cell is locked while they are legalized.
set locked {}
foreach cell [$block getInsts] {
  if {[lsearch -exact $added $cell] < 0 && [$cell getPlacementStatus] eq "PLACED"} {
    $cell setPlacementStatus LOCKED
    lappend locked $cell
  }
}
detailed_placement
foreach cell $locked {
  $cell setPlacementStatus PLACED
}
check_placement
puts "ECO: [llength $added] cells added"
foreach cell $added {
  puts "ECO: added [$cell getName] [[$cell getMaster] getName] at [$cell getLocation]"
}

# ROUTING
# The wires of every net whose pins changed are removed, and the router draws them anew.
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
puts "ECO: $touched nets touched"
global_route -end_incremental
route_in_detail eco
filler_placement $filler_cells
global_connect
check_placement
write_stage eco

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_tool_options
write_spef $flow_dir/eco.spef
read_spef $flow_dir/eco.spef
set report [open $flow_dir/eco_report.txt w]
puts $report "SPI held-access ECO on the routed $top, [llength $added] cells added, $touched nets touched"
puts $report ""
write_slacks $report
puts $report ""
close $report
report_checks -path_delay max -scenes {slow shift_slow} -group_path_count 1 -format full_clock_expanded \
  -digits 3 >> $flow_dir/eco_report.txt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 1 -format full_clock_expanded \
  -digits 3 >> $flow_dir/eco_report.txt
foreach pin [list [$ack_stage1 getName]/D [$refused getName]/D [$busy getName]/D] {
  report_checks -path_delay max -scenes slow -to $pin -format full_clock_expanded -digits 3 >> $flow_dir/eco_report.txt
  report_checks -path_delay min -scenes fast -to $pin -format full_clock_expanded -digits 3 >> $flow_dir/eco_report.txt
}
report_checks -path_delay max -scenes slow -to [get_ports spi_miso] -format full_clock_expanded -digits 3 \
  >> $flow_dir/eco_report.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/eco_report.txt
report_design_area >> $flow_dir/eco_report.txt

# The release has no pin over the fanout limit, so any is the edit's.
set fanout_violations [sta::max_fanout_violation_count]
if {$fanout_violations > 0} {
  error "the edit leaves $fanout_violations pins over the fanout limit"
}
