source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def [from_env CHECK_DEF $flow_dir/place.def]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

proc pass {message} {
  puts "pass  $message"
}

proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# PADS
# Per edge, in order of rising x (north, south) or rising y (east, west), each pad by its port or
# its supply.
set plan_pads(north) {
  VDD VSS clk_core IOVDD spi_sck spi_cs_n spi_mosi spi_miso IOVSS rst_n irq VDD VSS IOVDD VDD VSS clk_host
}
set plan_pads(east) {
  vid_data[11] vid_data[10] vid_data[9] vid_data[8] vid_data[7] IOVDD vid_data[6] vid_data[5] vid_data[4]
  vid_data[3] vid_data[2] IOVSS vid_data[1] vid_data[0] vid_fval vid_lval vid_clk
}
set plan_pads(south) {
  dphy_d0_p dphy_d0_n dphy_d1_p dphy_d1_n dphy_ck_p dphy_ck_n dphy_rext dphy_vdda[0] dphy_vdda[1]
  dphy_vssa[0] dphy_vssa[1] VDD VSS IOVDD IOVSS VDD VSS
}
set plan_pads(west) {
  VDD VSS test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] VDD VSS IOVSS
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] VDD VSS
}
array set supply_kind {
  sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS
}
set plan_cell(sg13g2_IOPadIn) {clk_core clk_host spi_sck spi_cs_n spi_mosi rst_n test_mode scan_en scan_in}
set plan_cell(sg13g2_IOPadOut16mA) {spi_miso irq scan_out}
set plan_cell(sg13g2_IOPadOut30mA) {vid_data vid_fval vid_lval vid_clk}
set plan_cell(sg13g2_IOPadAnalog) {dphy_*}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match PAD* [$master getType]] || [string match PAD_SPACER* [$master getType]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    north [expr {[$die yMax] - $y}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] west [expr {$x - [$die xMin]}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  set along [expr {$edge eq "north" || $edge eq "south" ? $x : $y}]
  set label ""
  if {[info exists supply_kind([$master getName])]} {
    set label $supply_kind([$master getName])
  } else {
    set iterm [$inst findITerm pad]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        set label [$bterm getName]
      }
    }
    regsub {\[[0-9]+\]$} $label {} base
    set planned ""
    foreach {cell ports} [array get plan_cell] {
      foreach pattern $ports {
        if {[string match $pattern $base]} {
          set planned $cell
        }
      }
    }
    if {$planned ne [$master getName]} {
      fail "pad [$inst getName] of $label is [$master getName], planned [expr {$planned eq "" ? "none" : $planned}]"
    }
  }
  lappend edge_pads($edge) [list $along $label [$inst getName]]
}
foreach edge {north east south west} {
  if {![info exists edge_pads($edge)]} {
    set edge_pads($edge) {}
  }
  set labels {}
  foreach item [lsort -integer -index 0 $edge_pads($edge)] {
    lappend labels [lindex $item 1]
  }
  set planned [lrange $plan_pads($edge) 0 end]
  if {$labels eq $planned} {
    pass "$edge edge: [llength $labels] pads in the plan's order"
    continue
  }
  if {[llength $labels] != [llength $planned]} {
    fail "$edge edge has [llength $labels] pads, planned [llength $planned]"
  }
  for {set position 1} {$position <= max([llength $labels], [llength $planned])} {incr position} {
    set label [lindex $labels $position-1]
    set expected [lindex $planned $position-1]
    if {$label ne $expected} {
      fail "$edge edge pad $position is [expr {$label eq "" ? "missing" : $label}], planned [expr {$expected eq "" ? "none" : $expected}]"
    }
  }
}

# PHY AND ITS KEEP-OUT
set phy [$block findInst u_dphy]
if {$phy eq "NULL"} {
  fail "no u_dphy"
  exit 1
}
set phy_box [$phy getBBox]
set keepout [expr {round($phy_keepout * $dbu)}]
set zone [odb::Rect]
$zone init [expr {[$phy_box xMin] - $keepout}] [expr {[$phy_box yMin] - $keepout}] \
  [expr {[$phy_box xMax] + $keepout}] [expr {[$phy_box yMax] + $keepout}]
if {[$phy_box xMin] != [$core xMin] || [$phy_box yMin] != [$core yMin] || [$phy getOrient] ne "R0"} {
  fail "u_dphy is not at the core's southwest corner in R0"
} else {
  pass "u_dphy at the core's southwest corner, R0, [$phy getPlacementStatus]"
}
set intruders {}
foreach inst [$block getInsts] {
  if {$inst ne $phy && [overlaps [$inst getBBox] $zone]} {
    lappend intruders [$inst getName]
  }
}
if {[llength $intruders] > 0} {
  fail "[llength $intruders] instances within $phy_keepout um of the PHY, first [lindex $intruders 0]"
} else {
  pass "no instance within $phy_keepout um of the PHY"
}

set blocked {}
foreach obstruction [$block getObstructions] {
  if {[overlaps [$obstruction getBBox] $phy_box]} {
    lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
  }
}
set missing {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  if {[lsearch $blocked $layer] < 0} {
    lappend missing $layer
  }
}
if {[llength $missing] > 0} {
  fail "no routing blockage over the PHY on [join $missing {, }]"
} else {
  pass "routing blockage over the PHY on Metal1 to TopMetal2"
}

# Supply shapes and signal wires: none may reach into the macro. Shapes that end on its edge
# (the stubs onto its supply tabs) do not count.
set over {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $phy_box]} {
        lappend over "[$net getName] at ([um [$box xMin]], [um [$box yMin]])"
      }
    }
  }
}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set signal_layers_used {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[overlaps $shape $phy_box]} {
        lappend over "[$net getName] at ([um [$shape xMin]], [um [$shape yMin]])"
      }
      if {[$shape getTechLayer] ne "NULL"} {
        lappend signal_layers_used [[$shape getTechLayer] getName]
      }
    }
  }
}
if {[llength $over] > 0} {
  fail "[llength $over] wires or straps over the PHY, first [lindex $over 0]"
} else {
  pass "no wire or strap over the PHY"
}

# SRAM STRIPS
# Four rows of three from the north edge down, pins toward channel 1 in rows 1 and 2 and toward
# channel 2 in rows 3 and 4, rows 2 and 3 back to back across their gap, row 4 clear of the PHY
# keep-out.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != 12} {
  fail "[llength $srams] SRAMs, not 12"
}
foreach inst $srams {
  lappend row_of([[$inst getBBox] yMax]) $inst
}
set row_tops [lsort -integer -decreasing [array names row_of]]
set before $failures
set expected_orient {R0 MX R0 MX}
set expected_kinds {{line line line} {line line line} {line line colsum} {colsum colsum colsum}}
if {[llength $row_tops] != 4} {
  fail "SRAMs stand in [llength $row_tops] rows, not 4"
} else {
  foreach top $row_tops orient $expected_orient kinds $expected_kinds row {1 2 3 4} {
    set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row_of($top)]
    if {[llength $members] != 3} {
      fail "SRAM row $row holds [llength $members] strips"
      continue
    }
    set west [$core xMin]
    foreach inst $members kind $kinds {
      set box [$inst getBBox]
      if {[$inst getOrient] ne $orient} {
        fail "[$inst getName] in row $row is [$inst getOrient], not $orient"
      }
      if {![string match *$kind* [$inst getName]]} {
        fail "[$inst getName] stands in row $row, which holds [join $kinds {, }]"
      }
      set gap [expr {([$box xMin] - $west) / double($dbu)}]
      if {$west != [$core xMin] && abs($gap - $sram_gap) > 20} {
        fail "gap of $gap um west of [$inst getName]"
      }
      if {$west == [$core xMin] && [$box xMin] != $west} {
        fail "row $row does not start at the core's west edge"
      }
      set west [$box xMax]

      # The signal pins must lie on the side that looks onto the channel.
      set pins_low 0
      set pins_high 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
          continue
        }
        set pin [$iterm getBBox]
        if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
          incr pins_low
        } else {
          incr pins_high
        }
      }
      set pin_side [expr {$pins_low > $pins_high ? "south" : "north"}]
      set channel_side [expr {$row == 1 || $row == 3 ? "south" : "north"}]
      if {$pin_side ne $channel_side} {
        fail "[$inst getName] has its pins on the $pin_side edge, away from its channel"
      }
    }
    set east_column [expr {([$core xMax] - $west) / double($dbu)}]
    if {$east_column < 90} {
      fail "row $row leaves an east column of $east_column um"
    }
  }
  set row1_bottom [[[lindex $row_of([lindex $row_tops 0]) 0] getBBox] yMin]
  set row2_bottom [[[lindex $row_of([lindex $row_tops 1]) 0] getBBox] yMin]
  set row3_bottom [[[lindex $row_of([lindex $row_tops 2]) 0] getBBox] yMin]
  set row4_bottom [[[lindex $row_of([lindex $row_tops 3]) 0] getBBox] yMin]
  set channel1 [expr {($row1_bottom - [lindex $row_tops 1]) / double($dbu)}]
  set channel2 [expr {($row3_bottom - [lindex $row_tops 3]) / double($dbu)}]
  if {[lindex $row_tops 0] != [$core yMax]} {
    fail "row 1 does not stand on the core's north edge"
  }
  if {$row2_bottom - [lindex $row_tops 2] != round($sram_pair_gap * $dbu)} {
    fail "rows 2 and 3 are not back to back $sram_pair_gap um apart"
  }
  if {abs($channel1 - $channel1_height) > 20 || abs($channel2 - $channel2_height) > 20} {
    fail "channels of $channel1 and $channel2 um, planned $channel1_height and $channel2_height"
  }
  if {$row4_bottom < [$zone yMax]} {
    fail "row 4 reaches into the PHY keep-out"
  }
  if {$failures == $before} {
    pass "SRAM rows: channel 1 $channel1 um, channel 2 $channel2 um, pins facing their channels"
  }
}

# UTILIZATION OVER THE L
# The starting utilization counts the synthesized standard cells, as the floorplan stage read
# them before scan and repair, and the SRAMs over the L. The placed figure is reported beside it.
set notch [expr {double([$phy_box getDX] + $keepout) * ([$phy_box getDY] + $keepout)}]
set l_area [expr {(double([$core dx]) * [$core dy] - $notch) / $dbu / $dbu}]

proc cell_area {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no LEF master $master_name"
  }
  if {!([string match CORE* [$master getType]] && ![regexp {fill|decap} $master_name]) &&
      $master_name ne $::sram_master} {
    return 0.0
  }
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

set start_def [from_env START_DEF $flow_dir/floorplan.def]
set start [open $start_def]
set in_components 0
set start_area 0.0
while {[gets $start line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set start_area [expr {$start_area + [cell_area $master_name]}]
  }
}
close $start
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [cell_area [[$inst getMaster] getName]]}]
}

set utilization [expr {100.0 * $start_area / $l_area}]
set message [format "starting utilization over the L %.1f %% (%.3f of %.3f mm2), planned %d %%; placed %.1f %%" \
  $utilization [expr {$start_area / 1e6}] [expr {$l_area / 1e6}] $utilization_target \
  [expr {100.0 * $placed_area / $l_area}]]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail $message
} else {
  pass $message
}

# DDR CELLS
# Each east pad's DDR cell stands fixed beside its pad.
foreach inst [$block getInsts] {
  if {[regexp {u_video_out[^a-z0-9_]+(u_ddr_[a-z]+(_[0-9]+)?)[^a-z0-9_]} [$inst getName] -> cell]} {
    lappend ddr_cell($cell) $inst
  }
}
set before $failures
if {[array size ddr_cell] != 15} {
  fail "[array size ddr_cell] DDR cells, not 15"
}
foreach cell [array names ddr_cell] {
  set pad_y ""
  foreach inst $ddr_cell($cell) {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [string match PAD* [[[$load getInst] getMaster] getType]]} {
          set pad_box [[$load getInst] getBBox]
          set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
        }
      }
    }
  }
  if {$pad_y eq ""} {
    fail "DDR cell $cell drives no pad"
    continue
  }
  foreach inst $ddr_cell($cell) {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      fail "[$inst getName] is not fixed"
    }
    if {abs(([$box yMin] + [$box yMax]) / 2 - $pad_y) > 20 * $dbu || [$core xMax] - [$box xMax] > 100 * $dbu} {
      fail "[$inst getName] stands away from its pad"
    }
  }
}
if {$failures == $before} {
  pass "15 DDR cells fixed beside their pads"
}

# SCAN CHAINS
# Each chain is followed from its scan_in pad along the scan data pins, through buffers and
# lockup latches, to its scan_out pad.
# The scan pins that a net reaches through buffers and inverters, each with the number of
# inversions on the way.
proc sinks_of {net} {
  set found {}
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inversions
    set nets [lrange $nets 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
        set output [expr {$kind eq "inv" ? "Y" : "X"}]
        set out [[$inst findITerm $output] getNet]
        if {$out ne "NULL"} {
          lappend nets [list $out [expr {$inversions + ($kind eq "inv")}]]
        }
      } elseif {$pin eq "SCD" || $pin eq "SCE" || ($pin eq "c2p" && [info exists ::scan_out_pad([$inst getName])]) \
                || ($pin eq "D" && [string match sg13g2_dll* $master])} {
        lappend found [list $iterm $inversions]
      }
    }
  }
  return $found
}

proc pad_net {port pin} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set other [[$iterm getInst] findITerm $pin]
    if {$other ne "NULL"} {
      return [$other getNet]
    }
  }
  return NULL
}

proc pad_of {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return ""
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# The clock mux, pad or macro pin that a flop's clock comes from, through buffers, inverters and
# clock gates. Clock nets are large, so each net's answer is kept.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set start $net
  if {[info exists ::clock_of($start)]} {
    return $::clock_of($start)
  }
  set source ""
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      set source [$net getName]
      break
    }
    set driver_inst [$driver getInst]
    switch -glob [[$driver_inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_dlygate* - sg13g2_inv_* {
        set net [[$driver_inst findITerm A] getNet]
      }
      sg13g2_*lgcp_* {
        set net [[$driver_inst findITerm CLK] getNet]
      }
      default {
        set source [$driver_inst getName]
        break
      }
    }
  }
  set ::clock_of($start) $source
  return $source
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_out_pad([pad_of "scan_out\[$chain\]"]) $chain
}
# Spare flops are counted apart, and their scan data and enable must come from a tie-low cell.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {![string match spare_* [$inst getName]]} {
    incr scan_flops
    continue
  }
  incr spare_flops
  foreach pin {SCD SCE} {
    set net [[$inst findITerm $pin] getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "L_LO"} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      fail "spare flop [$inst getName] has $pin not tied low"
    }
  }
}
if {$spare_flops > 0} {
  pass "$spare_flops spare flops out of the chains"
}
set chained 0
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [pad_net "scan_in\[$chain\]" p2c]
  if {$net eq "NULL"} {
    fail "scan_in\[$chain\] reaches no net"
    continue
  }
  set length 0
  set previous ""
  set ended ""
  set steps 0
  while {$steps < 100000} {
    incr steps
    set sinks {}
    foreach item [sinks_of $net] {
      if {[[[lindex $item 0] getMTerm] getName] ne "SCE"} {
        lappend sinks $item
      }
    }
    if {[llength $sinks] != 1} {
      fail "chain $chain branches or stops after $length flops ([llength $sinks] scan sinks)"
      break
    }
    lassign [lindex $sinks 0] sink inversions
    if {$inversions % 2} {
      fail "chain $chain is inverted before [[$sink getInst] getName]"
    }
    set inst [$sink getInst]
    if {[[$sink getMTerm] getName] eq "c2p"} {
      set ended [$inst getName]
      break
    }
    if {[[$sink getMTerm] getName] eq "D"} {
      set reset [[$inst findITerm RESET_B] getNet]
      set tied 0
      if {$reset ne "NULL"} {
        foreach iterm [$reset getITerms] {
          if {[string match sg13g2_tiehi* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        fail "lockup latch [$inst getName] has its reset not tied high"
      }
      set net [[$inst findITerm Q] getNet]
      set previous latch
      continue
    }
    set source [clock_source $inst]
    if {$previous ne "" && $previous ne "latch" && $previous ne $source} {
      fail "chain $chain passes from $previous to $source at [$inst getName] without a lockup latch"
    }
    set previous $source
    set last_flop [$inst getName]
    incr length
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at [$inst getName]"
      break
    }
  }
  if {$ended eq ""} {
    continue
  }
  if {$ended ne [pad_of "scan_out\[$chain\]"]} {
    fail "chain $chain ends at pad $ended, not at scan_out\[$chain\]"
  }
  if {[string match *sync_stage1* $last_flop]} {
    fail "chain $chain ends on the synchronizer stage $last_flop"
  }
  lappend lengths $length
  incr chained $length
}
if {[llength $lengths] == $scan_chain_count} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$chained != $scan_flops} {
    fail "chains hold $chained of $scan_flops scan flops"
  } elseif {$longest - $shortest > max(2, $longest / 20)} {
    fail "chain lengths [join $lengths {, }] are not balanced"
  } else {
    pass "$scan_chain_count scan chains of [join $lengths {, }] flops hold all $scan_flops scan flops"
  }
}

# Every scan flop's enable comes from the scan_en pad through buffers or pairs of inverters.
set enable [pad_net scan_en p2c]
set reached 0
if {$enable ne "NULL"} {
  foreach item [sinks_of $enable] {
    lassign $item iterm inversions
    if {[[$iterm getMTerm] getName] eq "SCE" && [[$iterm getInst] findITerm SCD] ne "NULL" && $inversions % 2 == 0 \
        && ![string match spare_* [[$iterm getInst] getName]]} {
      incr reached
    }
  }
}
if {$reached != $scan_flops} {
  fail "scan_en reaches $reached of $scan_flops scan enables"
} else {
  pass "scan_en reaches all $scan_flops scan enables"
}

# ROUTING LAYERS
if {$signal_layers ne "Metal1-Metal5"} {
  fail "the flow routes signals on $signal_layers, not Metal1-Metal5"
} else {
  pass "signal routing limited to Metal1-Metal5"
}
set stray [lsort -unique [lsearch -all -inline -not -regexp $signal_layers_used {^Metal[1-5]$}]]
if {[llength $stray] > 0} {
  fail "signal wires on [join $stray {, }]"
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
