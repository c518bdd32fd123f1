source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_db $flow_dir/scan_swap.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set phy [$block findInst u_dphy]
set phy_box [$phy getBBox]
set keepout [expr {round($phy_keepout * $dbu)}]
set margin [expr {round($core_margin * $dbu)}]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# KEEP-OUT BANDS
# The bands along the PHY's north and east sides carry the inner corner of the ring. They are
# blocked on the top metals while the grid is built, so that no strap runs into them. Only the
# layer that runs along a band is blocked out over the ring, so the ring itself stays whole.
set band_right [expr {[$phy_box xMax] + $keepout}]
set band_top [expr {[$phy_box yMax] + $keepout}]
set band_blockages [list \
  [odb::dbObstruction_create $block $tm1 [$core xMin] [$phy_box yMax] $band_right $band_top] \
  [odb::dbObstruction_create $block $tm2 [expr {[$core xMin] - $margin}] [$phy_box yMax] $band_right $band_top] \
  [odb::dbObstruction_create $block $tm2 [$phy_box xMax] [$core yMin] $band_right $band_top] \
  [odb::dbObstruction_create $block $tm1 [$phy_box xMax] [expr {[$core yMin] - $margin}] $band_right $band_top]]

# The PHY's supply pins join the grid only through the stubs drawn after it, so they stay off
# their nets while it is built, and its check does not report them as cut off.
foreach pin {VDD VSS} {
  [$phy findITerm $pin] disconnect
}

# CORE GRID
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The strips have their supply pins upright on Metal4 along the whole strip, so Metal5 straps
# across each strip pick them up and hand them to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach blockage $band_blockages {
  odb::dbObstruction_destroy $blockage
}
global_connect

# RING ALONG THE L
# The ring is opened along the PHY's south side, where the analog pad wires reach the macro,
# and closed round the inner corner through the two keep-out bands.
proc net_wire {name} {
  return [lindex [[[ord::get_db_block] findNet $name] getSWires] 0]
}
set width [expr {round($ring_width * $dbu)}]
set pitch [expr {round(($ring_width + $ring_spacing) * $dbu)}]
set offset [expr {round($ring_offset * $dbu)}]
set band_nets {VDD VSS}
set east_x [expr {[$phy_box xMax] + $offset}]
set north_y [expr {[$phy_box yMax] + $offset}]
set east_far [expr {$east_x + [llength $band_nets] * $pitch}]
set north_far [expr {$north_y + [llength $band_nets] * $pitch}]

# Everything of the grid south of the core and west of the east band goes, the ring's south
# side is shortened to start at the band, and the west side keeps its pads.
set ring_west [$core xMin]
set ring_south [$core yMin]
foreach net $band_nets {
  foreach box [[net_wire $net] getWires] {
    if {![$box isVia] && [$box getWireShapeType] eq "RING"} {
      set ring_west [expr {min($ring_west, [$box xMin])}]
      set ring_south [expr {min($ring_south, [$box yMin])}]
    }
  }
}
foreach net $band_nets {
  foreach box [[net_wire $net] getWires] {
    if {[$box xMax] > $east_x || [$box yMax] > [$core yMin]} {
      continue
    }
    odb::dbSBox_destroy $box
  }
  foreach box [[net_wire $net] getWires] {
    if {[$box isVia] || [$box getWireShapeType] ne "RING" || [$box yMax] > [$core yMin]} {
      continue
    }
    if {[$box xMin] < $east_x && [$box xMax] > $east_x} {
      set kept [list $east_x [$box yMin] [$box xMax] [$box yMax]]
      odb::dbSBox_destroy $box
      odb::dbSBox_create [net_wire $net] $tm2 {*}$kept RING
    }
  }
}

foreach net $band_nets index {0 1} {
  set y [expr {$north_y + $index * $pitch}]
  odb::dbSBox_create [net_wire $net] $tm2 $ring_west $y $east_far [expr {$y + $width}] STRIPE
  set x [expr {$east_x + $index * $pitch}]
  odb::dbSBox_create [net_wire $net] $tm1 $x $ring_south [expr {$x + $width}] $north_far STRIPE
  set band_y($net) [expr {$y + $width}]
  set band_x($net) [expr {$x + $width}]
}

# PHY SUPPLY
# Each supply tab on the PHY's north (TopMetal1) and east (TopMetal2) edge is carried out on
# its own layer to the band of its net. The stubs start at the macro edge, so nothing is drawn
# over the macro itself.
set transform [$phy getTransform]
set stubs 0
foreach mterm [[$phy getMaster] getMTerms] {
  set net [[$phy findITerm [$mterm getName]] getNet]
  if {$net eq "NULL" || [lsearch $band_nets [$net getName]] < 0} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      set box [odb::Rect]
      $box init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
      $transform apply $box
      set layer [[$geometry getTechLayer] getName]
      if {$layer eq "TopMetal1" && [$box yMax] == [$phy_box yMax]} {
        odb::dbSBox_create [net_wire [$net getName]] $tm1 \
          [$box xMin] [$phy_box yMax] [$box xMax] $band_y([$net getName]) STRIPE
        incr stubs
      } elseif {$layer eq "TopMetal2" && [$box xMax] == [$phy_box xMax]} {
        odb::dbSBox_create [net_wire [$net getName]] $tm2 \
          [$phy_box xMax] [$box yMin] $band_x([$net getName]) [$box yMax] STRIPE
        incr stubs
      }
    }
  }
}
puts "PHY supply: $stubs tabs joined to the keep-out bands."
if {$stubs == 0} {
  error "no supply tab of the PHY faces a keep-out band"
}

# VIAS OF THE DRAWN SHAPES
# A second pass over the wires as they now stand puts the TopVia2 arrays where the ring, the
# bands and the stubs cross. It also puts arrays where a pad cell's own TopMetal1 and TopMetal2
# pins overlap, which break the kit's TopVia2 rules; the last stage takes those out of the routed
# database (flow/pad_vias.tcl).
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name drawn -existing
add_pdn_connect -grid drawn -layers {TopMetal1 TopMetal2}
pdngen

write_stage pdn
