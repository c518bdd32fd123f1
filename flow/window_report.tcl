source [file dirname [info script]]/settings.tcl
set_thread_count 1

# LIBRARIES OF ONE CORNER
set corner [from_env CORNER slow_1p08V_125C]
set io_corner [dict get {slow_1p08V_125C slow_1p08V_3p0V_125C typ_1p20V_25C typ_1p2V_3p3V_25C fast_1p32V_m40C fast_1p32V_3p6V_m40C} $corner]
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$io_corner.lib
read_liberty $platform_dir/lib/${sram_master}_$sram_corner.lib
read_liberty views/bondpad/berkane_bondpad_70_$corner.lib
read_liberty views/dphy_rx/dphy_rx_$corner.lib
read_db $flow_dir/eco.odb
read_sdc $sdc_file

# BOARD
# The sign-off's board: 10 pF on every output and a buf_4 driving every input.
set_load 10.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 0 -input_transition_fall 0 [all_inputs]
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
read_spef $flow_dir/eco.spef

# WINDOW PATHS
# The worst late and early data edge against vid_clk, then vid_clk's own edges from clk_host.
set outputs [get_ports {vid_data[*] vid_fval vid_lval}]
set clock_select [get_pins *u_video_out*u_ddr_clk*u_mux/S]
set fields {slew cap input_pins}
report_checks -path_delay max -to $outputs -format full_clock_expanded -fields $fields -digits 3
report_checks -path_delay min -to $outputs -format full_clock_expanded -fields $fields -digits 3

# The forwarded clock's path from clk_host to the select of its own DDR mux, with the early and
# late arrival of each host edge. From the select on, the reports above give its total at the
# pin. In this mode the host clock mux passes A0.
set block [ord::get_db_block]
set iterm [[$block findInst [get_full_name [get_cells -of_objects $clock_select]]] findITerm S]
set chain [list [get_full_name $clock_select]]
while {1} {
  set driver NULL
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  if {$driver eq "NULL"} {
    error "the vid_clk select path ends without a driver"
  }
  set inst [$driver getInst]
  set chain [linsert $chain 0 "[$inst getName]/[[$driver getMTerm] getName]"]
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    break
  }
  set iterm [$inst findITerm [expr {[string match *clock_mux_host* [$inst getName]] ? "A0" : "A"}]]
}
puts "vid_clk select path      host rise (early late)   host fall (early late)"
foreach pin $chain {
  with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin]]
  if {![regexp {\(clk_host \^\) r ([0-9.]+):([0-9.]+)} $text -> rise_early rise_late]
      || ![regexp {\(clk_host v\) r [-0-9.]+:[-0-9.]+ f ([0-9.]+):([0-9.]+)} $text -> fall_early fall_late]} {
    error "no clk_host arrival at $pin"
  }
  puts [format "  %-50s %7.3f %7.3f   %7.3f %7.3f" $pin $rise_early $rise_late $fall_early $fall_late]
}

foreach side {max min} {
  set worst ""
  foreach port $outputs {
    set path [lindex [find_timing_paths -path_delay $side -to $port] 0]
    if {$path eq ""} {
      error "no $side path to [get_full_name $port]"
    }
    if {$worst eq "" || [get_property $path slack] < $worst} {
      set worst [get_property $path slack]
      set pin [get_full_name $port]
    }
  }
  puts [format "window %s %s slack %.3f ns at %s" $corner [dict get {max setup min hold} $side] $worst $pin]
}

# WINDOW PER HOST EDGE
# Only with WINDOW_EDGES=1, so the default report stays as it was. The pins are timed from
# clk_host through their DDR mux selects alone, which leaves out the DDR flops' own paths.
if {[from_env WINDOW_EDGES 0]} {
  set selects [get_pins *u_video_out*u_ddr_*u_mux/S]
  foreach edge {rise fall} {
    set worst ""
    foreach port $outputs {
      set slacks {}
      foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -${edge}_from [get_clocks clk_host] \
                            -through $selects -to $port] 0]
        if {$path eq ""} {
          error "no $side path from the clk_host $edge edge to [get_full_name $port]"
        }
        lappend slacks [get_property $path slack]
      }
      set sum [expr {[lindex $slacks 0] + [lindex $slacks 1]}]
      if {$worst eq "" || $sum < $worst} {
        set worst $sum
        set pin [get_full_name $port]
        set pin_slacks $slacks
      }
    }
    puts "window edge paths $edge at $pin"
    foreach side {max min} {
      report_checks -path_delay $side -${edge}_from [get_clocks clk_host] -through $selects \
        -to [get_ports $pin] -format full_clock_expanded -fields $fields -digits 3
    }
    puts [format "window edge %s %s setup %.3f hold %.3f sum %.3f ns at %s" $corner $edge \
            {*}$pin_slacks $worst $pin]
  }
}
