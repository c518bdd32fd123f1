source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

# DESIGN
foreach lef $lef_files {
  read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DIE AND CORE
set io_offset [expr {$seal_ring_offset + $bond_pad_size}]
set core_x [expr {$io_offset + $pad_length + $core_margin}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_x}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_x [expr {$core_x + $core_width}] [expr {$core_x + $core_height}]]

# The rows snap the core box to the site grid, so every later step reads it back.
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]

# TRACKS
# Signal tracks follow the cells' own grid (0.48 um sites, 0.42 um pin rows) from the core corner.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 \
    -x_offset [expr {fmod($core_llx, 0.48)}] -y_offset [expr {fmod($core_lly, 0.42)}]
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# D-PHY
set phy [$block findInst u_dphy]
place_inst -name u_dphy -location [list $core_llx $core_lly] -orientation R0 -status FIRM
set phy_box [$phy getBBox]
set phy_llx [expr {[$phy_box xMin] / double($dbu)}]
set phy_lly [expr {[$phy_box yMin] / double($dbu)}]
set phy_urx [expr {[$phy_box xMax] / double($dbu)}]
set phy_ury [expr {[$phy_box yMax] / double($dbu)}]

# The keep-out covers the PHY and a band on its two inner sides, and rows are cut to match.
create_blockage -region [list $phy_llx $phy_lly \
  [expr {$phy_urx + $phy_keepout}] [expr {$phy_ury + $phy_keepout}]]
cut_rows -halo_width_x $phy_keepout -halo_width_y $phy_keepout

# A routing blockage over the PHY on every layer stops short of the edges that carry pins,
# because a blockage over a pin leaves the router no access to it.
set pin_depth 0
foreach mterm [[$phy getMaster] getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set depth [expr {min([$box yMax], [[$phy getMaster] getHeight] - [$box yMin], \
                           [$box xMax], [[$phy getMaster] getWidth] - [$box xMin])}]
      set pin_depth [expr {max($pin_depth, $depth)}]
    }
  }
}
set access [expr {$pin_depth + 2 * $dbu}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {[$phy_box xMin] + $access}] [expr {[$phy_box yMin] + $access}] \
    [expr {[$phy_box xMax] - $access}] [expr {[$phy_box yMax] - $access}]
}

# PAD RING
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# Each edge is listed from its lower coordinate (west to east, south to north). A port name
# stands for the pad that drives or reads it, a supply name for one supply pad of that edge.
set pad_order(IO_NORTH) {
  VDD VSS clk_core IOVDD spi_sck spi_cs_n spi_mosi spi_miso IOVSS rst_n irq VDD VSS IOVDD VDD VSS clk_host
}
set pad_order(IO_EAST) {
  vid_data[11] vid_data[10] vid_data[9] vid_data[8] vid_data[7] IOVDD vid_data[6] vid_data[5]
  vid_data[4] vid_data[3] vid_data[2] IOVSS vid_data[1] vid_data[0] vid_fval vid_lval vid_clk
}
set pad_order(IO_SOUTH) {
  dphy_d0_p dphy_d0_n dphy_d1_p dphy_d1_n dphy_ck_p dphy_ck_n dphy_rext
  dphy_vdda[0] dphy_vdda[1] dphy_vssa[0] dphy_vssa[1] VDD VSS IOVDD IOVSS VDD VSS
}
set pad_order(IO_WEST) {
  VDD VSS test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  VDD VSS IOVSS scan_out[0] scan_out[1] scan_out[2] scan_out[3] VDD VSS
}
array set supply_master {
  VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss
}

# Supply pads named after an edge go to that edge, the others fill the remaining places.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach kind [array names supply_master] {
    if {$master ne $supply_master($kind)} {
      continue
    }
    set edge any
    if {[regexp -nocase {_(north|east|south|west)_?[0-9]*$} [$inst getName] -> side]} {
      set edge IO_[string toupper $side]
    }
    lappend named_pool($kind,$edge) [list [$inst getName] $inst]
  }
}
foreach key [array names named_pool] {
  set supply_pool($key) {}
  foreach item [lsort -dictionary -index 0 $named_pool($key)] {
    lappend supply_pool($key) [lindex $item 1]
  }
}

proc take_supply_pad {kind edge} {
  foreach key [list $kind,$edge $kind,any] {
    if {[info exists ::supply_pool($key)] && [llength $::supply_pool($key)] > 0} {
      set inst [lindex $::supply_pool($key) 0]
      set ::supply_pool($key) [lrange $::supply_pool($key) 1 end]
      return $inst
    }
  }
  error "no $kind pad left for $edge"
}

foreach edge {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  set pads($edge) {}
  foreach item $pad_order($edge) {
    if {[info exists supply_master($item)]} {
      lappend pads($edge) [take_supply_pad $item $edge]
    } else {
      lappend pads($edge) [port_pad $item]
    }
  }
}
foreach key [array names supply_pool] {
  if {[llength $supply_pool($key)] > 0} {
    error "supply pads without a place: [llength $supply_pool($key)] of $key"
  }
}

# Positions of pads spread with equal gaps over a stretch of an edge.
proc spread {start end insts} {
  set total 0
  foreach inst $insts {
    set total [expr {$total + [[$inst getMaster] getWidth] / double($::dbu)}]
  }
  set gap [expr {($end - $start - $total) / ([llength $insts] + 1)}]
  if {$gap < $::min_pad_gap} {
    error "pads do not fit between $start and $end"
  }
  set positions {}
  set at [expr {$start + $gap}]
  foreach inst $insts {
    lappend positions [expr {round($at)}]
    set at [expr {$at + [[$inst getMaster] getWidth] / double($::dbu) + $gap}]
  }
  return $positions
}

set row_start [expr {$io_offset + $pad_length}]
set row_end(IO_NORTH) [expr {$die_width - $row_start}]
set row_end(IO_SOUTH) $row_end(IO_NORTH)
set row_end(IO_EAST) [expr {$die_height - $row_start}]
set row_end(IO_WEST) $row_end(IO_EAST)
foreach edge {IO_NORTH IO_EAST IO_WEST} {
  set positions($edge) [spread $row_start $row_end($edge) $pads($edge)]
}

# South: the analog pads stand under the PHY, each with its inner pin right below the macro pin
# that it feeds where the pins leave room, and the supply pads share the rest of the edge.
set analog_count [llength [lsearch -all $pad_order(IO_SOUTH) dphy_*]]
set analog_pads [lrange $pads(IO_SOUTH) 0 [expr {$analog_count - 1}]]
set analog_positions {}
set last [expr {$row_start - $min_pad_gap}]
foreach inst $analog_pads {
  set position ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $phy} {
        continue
      }
      set target [expr {([[$other getBBox] xMin] + [[$other getBBox] xMax]) / 2.0 / $dbu}]
      set pin [[$iterm getMTerm] getBBox]
      set position [expr {round($target - ([$pin xMin] + [$pin xMax]) / 2.0 / $dbu)}]
    }
  }
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  if {$position eq "" || $position < $last + $min_pad_gap} {
    set analog_positions {}
    break
  }
  lappend analog_positions $position
  set last [expr {$position + $width}]
}
if {[llength $analog_positions] != $analog_count || $last > $phy_urx + $phy_keepout} {
  puts "Analog pads spread under the PHY, since its pins leave no room to align them."
  set analog_positions [spread $row_start $phy_urx $analog_pads]
}
set positions(IO_SOUTH) [concat $analog_positions \
  [spread [expr {$phy_urx + $phy_keepout}] $row_end(IO_SOUTH) [lrange $pads(IO_SOUTH) $analog_count end]]]

foreach edge {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  foreach inst $pads($edge) position $positions($edge) {
    place_pad -row $edge -location $position [$inst getName]
  }
}

# Supply pads that touch another pad break the kit's rules, so every pad keeps a gap, which
# the fillers then close.
place_corners sg13g2_Corner
foreach edge {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $edge {*}$io_fillers
}
connect_by_abutment
set pad_names {}
foreach edge {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  foreach inst $pads($edge) {
    lappend pad_names [$inst getName]
  }
}
place_bondpad -bond berkane_bondpad_70 -offset [list 5.0 [expr {-$bond_pad_size}]] $pad_names
remove_io_rows

write_stage floorplan
