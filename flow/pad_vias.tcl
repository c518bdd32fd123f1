# PAD CELLS' OWN TOPVIA2
# Where a pad cell's TopMetal1 and TopMetal2 pins of one supply net overlap, the cell's layout joins
# them with TopVia2 cuts of its own, on the cell's pitch. The grid's second pass (flow/pdn.tcl)
# puts its own TopVia2 arrays over such overlaps, off that pitch, and where their cuts meet the
# cell's they break the kit's TopVia2 width and space rules (TV2.a, TV2.b). This step takes out
# every grid TopVia2 array that comes within the TopVia2 space of such an overlap. A grid wire that
# reaches the overlap lies on one of the two pin layers and meets the pin there, and the cell's own
# cuts join the two layers. The placer reads the supply wires, so the step runs on the routed
# database, in the last stage (flow/eco.tcl), where nothing else depends on them: no signal wire
# lies above Metal5.
proc remove_pad_topvia2 {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tv2_space [expr {round(1.06 * $dbu)}]
  set pad_overlaps [dict create]
  set pad_cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad]} {
      continue
    }
    incr pad_cells
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        continue
      }
      set pin_boxes [dict create TopMetal1 {} TopMetal2 {}]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {$layer eq "NULL" || ![dict exists $pin_boxes [$layer getName]]} {
            continue
          }
          set box [odb::Rect]
          $box init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
          $transform apply $box
          dict lappend pin_boxes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      foreach a [dict get $pin_boxes TopMetal1] {
        foreach b [dict get $pin_boxes TopMetal2] {
          set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
          set y0 [expr {max([lindex $a 1], [lindex $b 1])}]
          set x1 [expr {min([lindex $a 2], [lindex $b 2])}]
          set y1 [expr {min([lindex $a 3], [lindex $b 3])}]
          if {$x0 < $x1 && $y0 < $y1} {
            dict lappend pad_overlaps [$net getName] [list $x0 $y0 $x1 $y1]
          }
        }
      }
    }
  }
  set removed 0
  dict for {net_name overlaps} $pad_overlaps {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "TopMetal1"} {
          continue
        }
        foreach overlap $overlaps {
          lassign $overlap x0 y0 x1 y1
          if {[$box xMax] > $x0 - $tv2_space && [$box xMin] < $x1 + $tv2_space
              && [$box yMax] > $y0 - $tv2_space && [$box yMin] < $y1 + $tv2_space} {
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        }
      }
    }
  }
  set overlap_count 0
  dict for {net_name overlaps} $pad_overlaps {
    incr overlap_count [llength $overlaps]
  }
  puts "pad TopVia2: $overlap_count TopMetal1 and TopMetal2 pin overlaps of supply nets in $pad_cells pad cells,\
    $removed grid TopVia2 arrays taken out over them."
  if {$overlap_count == 0} {
    error "no pad cell has overlapping TopMetal1 and TopMetal2 supply pins; the pad TopVia2 step found no pads"
  }
}
