source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_db $flow_dir/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SRAM STRIPS
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {[regexp {line[^0-9]*([0-9]+)} $name -> index]} {
    set sram(line$index) $inst
  } elseif {[regexp {colsum[^0-9]*([0-9]+)} $name -> index]} {
    set sram(colsum$index) $inst
  } else {
    error "SRAM $name is neither a line buffer nor a column-sum bank"
  }
}
if {[array size sram] != 12} {
  error "expected 12 SRAMs, found [array size sram]"
}

# Rows from the north edge down, west to east. Rows 1 and 2 face channel 1, rows 3 and 4
# face channel 2, and the pins on each strip's long bottom edge turn to its channel (R0 faces
# down, MX faces up).
set strip_rows {
  {R0 line0 line1 line2}
  {MX line3 line4 line5}
  {R0 line6 line7 colsum0}
  {MX colsum1 colsum2 colsum3}
}
set strip_width [[$sram(line0) getMaster] getWidth]
set strip_height [[$sram(line0) getMaster] getHeight]
set gap [expr {round($sram_gap * $dbu)}]
set channel1 [expr {round($channel1_height * $dbu)}]
set channel2 [expr {round($channel2_height * $dbu)}]

# Sites are 0.48 um wide, so strips start on the site grid of the core.
set site_width [expr {round(0.48 * $dbu)}]
# Rows 2 and 3 stand back to back. The strips' NWell and Metal4 reach their top edge and Metal2
# stops 25 nm short of it, so abutted strips break the kit's Metal2 spacing and its PWell width
# between wells (M2.b, NW.b1): the pair keeps a gap.
set pair_gap [expr {round($sram_pair_gap * $dbu)}]
set top_y [expr {[$core yMax] - $strip_height}]
set row_y [list $top_y \
  [expr {$top_y - $channel1 - $strip_height}] \
  [expr {$top_y - $channel1 - 2 * $strip_height - $pair_gap}] \
  [expr {$top_y - $channel1 - $channel2 - 3 * $strip_height}]]

foreach row $strip_rows y $row_y {
  set orient [lindex $row 0]
  set x [$core xMin]
  foreach key [lrange $row 1 end] {
    set inst $sram($key)
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $strip_width + $gap}]
    set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
  }
}

set grid [[ord::get_db_tech] getManufacturingGrid]
foreach key [array names sram] {
  set box [$sram($key) getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$sram($key) getName] is off the manufacturing grid"
  }
}

set east_column [expr {([$core xMax] - ([$core xMin] + 3 * $strip_width + 2 * $gap)) / double($dbu)}]
set phy_top [expr {[[[$block findInst u_dphy] getBBox] yMax] / double($dbu)}]
set bottom_clearance [expr {[lindex $row_y 3] / double($dbu) - $phy_top}]
puts [format "SRAM rows: east column %.1f um, %.1f um above the PHY" $east_column $bottom_clearance]
if {$bottom_clearance < $phy_keepout} {
  error "the lowest SRAM row overlaps the PHY keep-out"
}

# HALOS
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# REPEATER SITES
# The gaps between strips carry the wires that wrap the notch round the PHY. Soft blockages keep
# global placement out of them, and repair and legalization may still put buffers there.
foreach row_span [list {0 0} {1 2} {3 3}] {
  set upper [lindex $strip_rows [lindex $row_span 0]]
  set lower [lindex $strip_rows [lindex $row_span 1]]
  set y_top [[$sram([lindex $upper 1]) getBBox] yMax]
  set y_bottom [[$sram([lindex $lower 1]) getBBox] yMin]
  foreach column {1 2} {
    set x_start [[$sram([lindex $upper $column]) getBBox] xMax]
    set x_end [[$sram([lindex $upper [expr {$column + 1}]]) getBBox] xMin]
    create_blockage -soft -region [list \
      [expr {($x_start + $sram_halo * $dbu) / double($dbu)}] [expr {$y_bottom / double($dbu)}] \
      [expr {($x_end - $sram_halo * $dbu) / double($dbu)}] [expr {$y_top / double($dbu)}]]
  }
}

write_stage macros
