proc from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
set top berkane_chip
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir [from_env FLOW_DIR build/flow]
set netlist [from_env NETLIST build/synth/berkane_chip.v]
set dphy_lef [from_env DPHY_LEF views/dphy_rx/dphy_rx.lef]
set dphy_lib [from_env DPHY_LIB views/dphy_rx/dphy_rx_slow_1p08V_125C.lib]
set sdc_file [from_env SDC constraints/berkane_func.sdc]
set shift_sdc_file [from_env SHIFT_SDC constraints/berkane_shift.sdc]
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  [file normalize views/bondpad/berkane_bondpad_70.lef] \
  $platform_dir/lef/$sram_master.lef \
  $dphy_lef]

set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $platform_dir/lib/${sram_master}_slow_1p08V_125C.lib \
  $dphy_lib]
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $platform_dir/lib/${sram_master}_fast_1p32V_m55C.lib \
  [from_env DPHY_FAST_LIB views/dphy_rx/dphy_rx_fast_1p32V_m40C.lib]]

set thread_count 4

# FLOORPLAN
set seal_ring_offset 70
set bond_pad_size 70
set pad_length 180
set core_margin 40
# The core box gives an L of 5.53 mm2, which the synthesized standard cells (1.08 mm2 at
# LANES = 2) and the twelve SRAMs (1.80 mm2) fill to 52%.
set core_width 2800
set core_height 2313
set phy_keepout 25
set min_pad_gap 5
set utilization_target 52
set utilization_tolerance 2
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# MACROS
set sram_gap 120
set sram_pair_gap 2.0
set channel1_height 200
set channel2_height 560
set sram_halo 10

# POWER
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.0
set top_strap_width 2.2
set top_strap_pitch 75.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# SCAN
set scan_chain_count 4
set scan_lockup_latch sg13g2_dllrq_1
set scan_tie_high sg13g2_tiehi
set scan_buffer sg13g2_buf_4
set scan_fanout 8

# PLACEMENT AND ROUTING
set signal_layers Metal1-Metal5
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set placement_density 0.75

# SHARED STEPS
proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc write_stage {name} {
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}

# Both modes' constraints once the clock tree exists, with propagated clocks. The shift mode is timed at both corners
# beside the functional one, so that repairs see the scan paths too.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc -mode func $::sdc_file
  read_sdc -mode shift $::shift_sdc_file
  define_scene shift_slow -mode shift -liberty $::slow_libs
  define_scene shift_fast -mode shift -liberty $::fast_libs
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# Detailed route, then a few rounds of diodes and routing again while antenna violations remain,
# because a route that leaves a marker behind skips its own antenna cure.
proc route_in_detail {name} {
  detailed_route -output_drc $::flow_dir/${name}_drc.rpt -verbose 1
  for {set round 1} {$round <= $::antenna_rounds} {incr round} {
    if {[check_antennas -report_file $::flow_dir/${name}_antenna.rpt] == 0} {
      break
    }
    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    detailed_route -output_drc $::flow_dir/${name}_drc.rpt -verbose 1
  }
}

# Pins and places of every signal net, to find the nets that an edit touches.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Setup and hold slack in every scene, worst and total.
proc write_slacks {channel} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach {check side} {setup max hold min} {
      puts $channel [format "%-10s %-5s WNS %7.3f ns, TNS %9.3f ns" $name $check \
        [expr {min(0.0, [worst_slack -$side -scene $name])}] [total_negative_slack -$side -scene $name]]
    }
  }
}

# Arrival of the host clock's rising edge at the select of every DDR mux, at each corner. The
# spread over the data and valid cells is what their pads see of the spine, and vid_clk's own
# select comes later by the centering delay.
proc report_ddr_spine {file} {
  set report [open $file a]
  puts $report "DDR spine, rising edge at the output mux selects (ns)"
  foreach corner {slow fast} {
    set times {}
    set clock_time {}
    foreach pin [get_pins *u_video_out*u_ddr_*u_mux/S] {
      with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
      if {![regexp {\(clk_host \^\) r [0-9.]+:([0-9.]+)} $text -> late]} {
        continue
      }
      if {[string match *u_ddr_clk* [get_full_name $pin]]} {
        set clock_time $late
      } else {
        lappend times $late
      }
    }
    if {[llength $times] == 0 || $clock_time eq ""} {
      error "DDR mux selects not reached by clk_host at $corner"
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts $report [format "  %-5s %2d data pins  %.3f to %.3f  spread %.3f  vid_clk %.3f" $corner [llength $times] \
      $earliest $latest [expr {$latest - $earliest}] $clock_time]
  }
  puts $report ""
  close $report
}

# The pad cell that a top-level port reaches.
proc port_pad {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [$iterm getInst]
    }
  }
  error "port $port reaches no pad"
}

# The core-side net of a signal pad (p2c of an input, c2p of an output), made if missing.
proc pad_core_net {port} {
  set pad [port_pad $port]
  foreach pin {p2c c2p} {
    set iterm [$pad findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "[$pad getName]_$pin"]
      $iterm connect $net
    }
    return $net
  }
  error "pad [$pad getName] has no core-side pin"
}

# CLOCK TREES
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set ddr_leaf_buffer sg13g2_buf_4
set ddr_trunk_buffer sg13g2_buf_16
set ddr_leaf_offset 8.0
set ddr_trunk_offset 20.0
set cts_setup_margin 0.0
set slew_margin 15                       ;# percent; sign-off reads long nets about 10% slower
set cap_margin 10                        ;# percent
set cts_hold_margin 0.1                  ;# hold into the SRAMs needs this much in hand
set ddr_clock_inverter sg13g2_inv_2
set ddr_pad_driver sg13g2_buf_16
set ddr_clock_delay_cell sg13g2_dlygate4sd2_1  ;# about 0.3 ns at the slow corner

# POWER RECOVERY
# Cells on paths with slack are sized down after the tree. The margin stays below the worst slack
# of the placed design (the scan outputs, about 0.8 ns), since the recovery gives nothing back once
# an end starts under it, and the ECO stage repairs to its own margin after extraction. The
# releases recover nothing.
set power_recovery_percent 0
set power_recovery_margin 0.5

# ROUTING
set route_thread_count 8
set layer_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set antenna_rounds 3
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
set eco_setup_margin 1.1                   ;# sign-off's maximum-RC extraction reads long nets up to 0.9 ns slower
set eco_hold_margin 0.1

# DERIVATIVE
# A derivative's own settings file, named in FLOW_VARIANT, changes only what differs from the
# release's settings above.
set spare_group_count 0
if {[from_env FLOW_VARIANT ""] ne ""} {
  source $::env(FLOW_VARIANT)
}

# TOOL OPTIONS
# Options that only the installed tools know are added from a hook file, which the make include
# names in FLOW_HOOKS. Without it the stages run on OpenROAD's own options.
set cts_tool_options {}
set extract_tool_options {}
if {[from_env FLOW_HOOKS ""] ne ""} {
  source $::env(FLOW_HOOKS)
}
