source [file dirname [info script]]/settings.tcl
set_thread_count 1

# LIBRARIES OF ONE CORNER
# Setup is read at the slow corner and hold at the fast one, each in a session of its own,
# because corners loaded together mix the clocks' latencies.
set corner [from_env CORNER slow_1p08V_125C]
if {$corner ni {slow_1p08V_125C fast_1p32V_m40C}} {
  error "the gate report times the enables at slow_1p08V_125C and fast_1p32V_m40C, not $corner"
}
set io_corner [dict get {slow_1p08V_125C slow_1p08V_3p0V_125C fast_1p32V_m40C fast_1p32V_3p6V_m40C} $corner]
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$io_corner.lib
read_liberty $platform_dir/lib/${sram_master}_$sram_corner.lib
read_liberty views/bondpad/berkane_bondpad_70_$corner.lib
read_liberty views/dphy_rx/dphy_rx_$corner.lib
read_db $flow_dir/eco.odb
read_sdc $sdc_file

# BOARD
set_load 10.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 0 -input_transition_fall 0 [all_inputs]
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# PARASITICS
set spef_dir [from_env GATE_SPEF_DIR ""]
if {$spef_dir eq ""} {
  set spef $flow_dir/eco.spef
} else {
  set spef $spef_dir/$corner.spef
}
read_spef $spef

# CLOCK GATES
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  error "no sg13g2_slgcp_1 in $flow_dir/eco.odb"
}

proc gate_name {inst} {
  return [string map {\\ {}} [regsub {\.u_cell$} [$inst getName] {}]]
}

proc cell_kind {inst} {
  set lib_cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {$lib_cell eq ""} {
    return ""
  } elseif {[get_property $lib_cell is_buffer]} {
    return buffer
  } elseif {[get_property $lib_cell is_inverter]} {
    return inverter
  }
  return ""
}

# Gates new in release 2.2
set new_gate_patterns {
  u_core.u_vst.u_table_gate u_core.u_ivst.u_table_gate u_core.u_weight_table.u_table_gate
  u_core.u_line_store.g_buffer*.u_buf.u_read_gate u_core.u_colsum_store.g_bank*.u_bank.u_read_gate
  u_core.u_input_fifo.u_gray_fifo.g_entry*.u_entry_gate u_core.u_output_fifo.u_gray_fifo.g_entry*.u_entry_gate
  u_core.u_reg_file.u_access_gate u_core.u_reg_file.u_write_gate
}
set expected_counts {2.2 33 2.1 49}

# PARASITIC ANNOTATION
# Every net at a gate's pins must be read from the SPEF. Names that another extraction spells
# differently would otherwise leave those nets estimated without a word.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated_count]} {
  error "no count of unannotated drivers in the annotation report"
}
set unannotated {}
foreach line [lrange [split $text \n] 1 end] {
  if {[string match " *" $line]} {
    dict set unannotated [string trim $line] 1
  }
}
set problems {}
foreach inst $gates {
  foreach pin {GATE CLK GCLK} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      lappend problems "[gate_name $inst] $pin is not connected"
      continue
    }
    foreach iterm [$net getITerms] {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal] && [dict exists $unannotated $driver]} {
        lappend problems "[gate_name $inst] net [$net getName] at $pin has no parasitics in $spef"
      }
    }
  }
}
puts "parasitics $corner $spef, $unannotated_count unannotated drivers in the design"

# ENABLE CHECKS
# The kit's gate is a latch-based cell, and its GATE pin ends a clock-gating check: the cell's
# own setup and hold to the rising CLK edge. An enable without a path fails the report.
set side [dict get {slow_1p08V_125C max fast_1p32V_m40C min} $corner]
set check [dict get {max setup min hold} $side]
set slacks {}
set worst_pin ""
foreach inst $gates {
  set pin [get_pins "[$inst getName]/GATE"]
  set path [lindex [find_timing_paths -path_delay $side -to $pin] 0]
  if {$path eq "" || [get_full_name [get_property $path endpoint]] ne [get_full_name $pin]} {
    set slack unconstrained
  } else {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "unread $check slack '$slack' at [get_full_name $pin]"
    }
  }
  dict set slacks [gate_name $inst] $slack
  puts "enable $check $corner [gate_name $inst] $slack"
  if {$slack ne "unconstrained" && ($worst_pin eq "" || $slack < $worst_slack)} {
    set worst_pin $pin
    set worst_slack $slack
  }
}

# Worst enable path
if {$worst_pin ne ""} {
  report_checks -path_delay $side -to $worst_pin -format full_clock_expanded -fields {slew cap input_pins} -digits 3
}

# The fast session gives the hold slacks alone; the slow session reads them back and writes the table.
set report_dir [from_env GATE_REPORT_DIR $flow_dir]
if {$corner eq "fast_1p32V_m40C"} {
  set hold_file [open $report_dir/gate_report_fast.tsv w]
  puts $hold_file "layout\t$flow_dir/eco.odb"
  puts $hold_file "spef\t$spef"
  foreach problem $problems {
    puts $hold_file "problem\t$problem"
  }
  dict for {name slack} $slacks {
    puts $hold_file "hold\t$name\t$slack"
  }
  close $hold_file
  exit
}

# HOLD SLACKS OF THE FAST SESSION
set hold_file [open $report_dir/gate_report_fast.tsv]
set holds {}
set fast_spef ""
foreach line [split [read $hold_file] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    layout {
      if {[lindex $fields 1] ne "$flow_dir/eco.odb"} {
        error "the hold slacks are of [lindex $fields 1], not $flow_dir/eco.odb"
      }
    }
    spef {set fast_spef [lindex $fields 1]}
    problem {lappend problems "[lindex $fields 1] at fast_1p32V_m40C"}
    hold {dict set holds [lindex $fields 1] [lindex $fields 2]}
  }
}
close $hold_file

# TEST ENABLES
# The report leaves mode shift out because scan_en holds SCE at 1 there and opens every gate.
# Each SCE is traced back through buffers and inverters to its pad to hold that to the layout.
foreach inst $gates {
  set iterm [$inst findITerm SCE]
  set inversions 0
  set source ""
  while {$source eq ""} {
    set driver NULL
    if {[$iterm getNet] ne "NULL"} {
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
    }
    if {$driver eq "NULL"} {
      set source "no driver"
      break
    }
    set cell [$driver getInst]
    set kind [cell_kind $cell]
    if {[string match PAD* [[$cell getMaster] getType]]} {
      set bterms [[[$cell findITerm pad] getNet] getBTerms]
      set source [expr {[llength $bterms] == 1 ? [[lindex $bterms 0] getName] : [$cell getName]}]
    } elseif {$kind ne ""} {
      incr inversions [expr {$kind eq "inverter"}]
      foreach candidate [$cell getITerms] {
        if {[$candidate isInputSignal]} {
          set iterm $candidate
        }
      }
    } else {
      set source [$cell getName]
    }
  }
  if {$source ne "scan_en" || $inversions % 2} {
    lappend problems "[gate_name $inst] SCE comes from $source with $inversions inversions, not from scan_en"
  }
}

# REGISTERS OF EACH GATE
proc clock_sinks {iterm level} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set sinks {}
  foreach sink [$net getITerms] {
    if {[$sink isOutputSignal]} {
      continue
    }
    set inst [$sink getInst]
    set pin [get_pins "[$inst getName]/[[$sink getMTerm] getName]"]
    if {[get_property $pin is_register_clock]} {
      lappend sinks [list $inst $pin $level]
    } elseif {[cell_kind $inst] ne ""} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend sinks {*}[clock_sinks $output [expr {$level + 1}]]
        }
      }
    } else {
      lappend sinks [list $inst $pin other]
    }
  }
  return $sinks
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

set rows {}
set counts {2.2 0 2.1 0}
foreach inst $gates {
  set name [gate_name $inst]
  set release 2.1
  foreach pattern $new_gate_patterns {
    if {[string match $pattern $name]} {
      set release 2.2
    }
  }
  dict incr counts $release

  set clock_pin [get_pins "[$inst getName]/CLK"]
  set clocks {}
  foreach clock [get_property $clock_pin clocks] {
    lappend clocks [get_property $clock name]
  }
  set gate_arrival [clock_arrival $clock_pin]

  set registers {}
  foreach sink [clock_sinks [$inst findITerm GCLK] 0] {
    lassign $sink sink_inst pin level
    if {$level eq "other"} {
      lappend problems "$name clock reaches [get_full_name $pin], neither a register nor a buffer"
    } else {
      lappend registers $sink
    }
  }

  # Distances, levels and arrivals
  set count [llength $registers]
  set figures [list - - - - $gate_arrival - -]
  if {$count > 0} {
    lassign [centre $inst] gate_x gate_y
    set sum_x 0.0
    set sum_y 0.0
    set farthest 0.0
    set levels {}
    set arrivals {}
    foreach register $registers {
      lassign $register register_inst pin level
      lassign [centre $register_inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set farthest [expr {max($farthest, abs($x - $gate_x) + abs($y - $gate_y))}]
      lappend levels $level
      lappend arrivals [clock_arrival $pin]
    }
    set centroid [expr {abs($sum_x / $count - $gate_x) + abs($sum_y / $count - $gate_y)}]
    set figures [list $centroid $farthest [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] \
      $gate_arrival [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  } else {
    lappend problems "$name clocks no register"
  }
  set hold [expr {[dict exists $holds $name] ? [dict get $holds $name] : "missing"}]
  lappend rows [list $name $release [join $clocks ,] $count {*}$figures [dict get $slacks $name] $hold]
}

# JUDGEMENT
set rows [lsort -dictionary -index 0 $rows]
foreach row $rows {
  lassign $row name release
  foreach {check corner_name slack} [list setup slow_1p08V_125C [lindex $row 11] hold fast_1p32V_m40C [lindex $row 12]] {
    if {$slack eq "missing"} {
      lappend problems "$name has no $check slack from $corner_name"
    } elseif {$slack eq "unconstrained"} {
      lappend problems "$name enable unconstrained at $corner_name, no $check check"
    } elseif {$slack < 0} {
      lappend problems [format "%s enable %s slack %.3f ns at %s" $name $check $slack $corner_name]
    }
  }
}

# Gates and counts of both sessions
dict for {name slack} $holds {
  if {![dict exists $slacks $name]} {
    lappend problems "$name has a hold slack from fast_1p32V_m40C but no gate in this layout"
  }
}
dict for {release expected} $expected_counts {
  if {[dict get $counts $release] != $expected} {
    lappend problems "[dict get $counts $release] gates of release $release, not $expected"
  }
}

proc worst {rows column} {
  set worst ""
  foreach row $rows {
    set slack [lindex $row $column]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < [lindex $worst 1])} {
      set worst [list [lindex $row 0] $slack [lindex $row 1]]
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format "%.3f ns at %s (release %s)" [lindex $worst 1] [lindex $worst 0] [lindex $worst 2]]
}

# TABLE
proc figure {value format} {
  if {[string is double -strict $value]} {
    return [format $format $value]
  }
  return $value
}

set lines {}
lappend lines "Clock gates of $flow_dir/eco.odb, enables timed in mode func ($sdc_file): setup at\
slow_1p08V_125C, hold at fast_1p32V_m40C. Mode shift is not timed: scan_en holds every SCE at 1\
there, so every gate is open and no enable path exists."
lappend lines "Parasitics: slow_1p08V_125C $spef, fast_1p32V_m40C $fast_spef."
lappend lines "Distances from the gate's centre to its registers' centroid and to the farthest register,\
Manhattan, um. Levels: buffers from GCLK to a register. Clock arrival: late rising edge at\
slow_1p08V_125C, ns. Slacks: GATE to CLK, ns."
lappend lines ""
set row_format "%-56s %-4s %-8s %5s %9s %9s %4s %4s %8s %8s %8s %13s %13s"
lappend lines [format $row_format gate rel clock regs centroid farthest lvl lvl clk_pin reg_min reg_max setup_slow hold_fast]
lappend lines [format $row_format "" "" "" "" um um min max ns ns ns ns ns]
foreach row $rows {
  lassign $row name release clocks count centroid farthest level_min level_max gate_arrival arrival_min arrival_max setup hold
  lappend lines [format $row_format $name $release $clocks $count [figure $centroid %.1f] [figure $farthest %.1f] \
    $level_min $level_max [figure $gate_arrival %.3f] [figure $arrival_min %.3f] [figure $arrival_max %.3f] \
    [figure $setup %.3f] [figure $hold %.3f]]
}
lappend lines ""
lappend lines "gates [llength $rows]: [dict get $counts 2.2] new in release 2.2, [dict get $counts 2.1] of release 2.1"
lappend lines "worst enable setup slack at slow_1p08V_125C: [worst $rows 11]"
lappend lines "worst enable hold slack at fast_1p32V_m40C: [worst $rows 12]"
foreach problem $problems {
  lappend lines "FAIL  $problem"
}
if {[llength $problems] == 0} {
  lappend lines "gate report: passed"
} else {
  set count [llength $problems]
  lappend lines "gate report: FAIL, $count [expr {$count == 1 ? "failure" : "failures"}], the first: [lindex $problems 0]"
}

set table [open $report_dir/gate_report.txt w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]
if {[llength $problems] > 0} {
  exit 1
}
