# SPARE CELLS
# Cells per bin of the placed standard-cell area, then groups to the bins in proportion, the
# remainders going to the largest shares.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {round($spare_bin_size * $dbu)}]
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set key [list [expr {([$box xMin] - [$core xMin]) / $bin}] [expr {([$box yMin] - [$core yMin]) / $bin}]]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {![info exists bin_area($key)]} {
    set bin_area($key) 0.0
    set bin_x($key) 0.0
    set bin_y($key) 0.0
  }
  set bin_area($key) [expr {$bin_area($key) + $area}]
  set bin_x($key) [expr {$bin_x($key) + $area * [$box xMin]}]
  set bin_y($key) [expr {$bin_y($key) + $area * [$box yMin]}]
  set total_area [expr {$total_area + $area}]
}

set shares {}
set given 0
foreach key [array names bin_area] {
  set share [expr {$spare_group_count * $bin_area($key) / $total_area}]
  set groups($key) [expr {int($share)}]
  incr given $groups($key)
  lappend shares [list $key [expr {$share - int($share)}]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $shares] 0 [expr {$spare_group_count - $given - 1}]] {
  incr groups([lindex $item 0])
}

# GROUPS
# Each group stands at its bin's centre of cell area, offset per group within the bin. The gates'
# inputs and the flop's pins are tied low, so the flop is held in reset with its clock at 0,
# and no output is connected.
proc spare_tie {group index} {
  set tie [odb::dbInst_create $::block [$::db findMaster $::spare_tie_low] "spare_${group}_tie_low_$index"]
  set net [odb::dbNet_create $::block "spare_${group}_low_$index"]
  [$tie findITerm L_LO] connect $net
  return [list $tie $net]
}

set group 0
set spare_area 0.0
set spare_cells 0
foreach key [lsort [array names groups]] {
  set centre_x [expr {round($bin_x($key) / $bin_area($key))}]
  set centre_y [expr {round($bin_y($key) / $bin_area($key))}]
  for {set member 0} {$member < $groups($key)} {incr member} {
    set insts {}
    foreach {name master_name} $spare_group_cells {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no spare cell master $master_name"
      }
      lappend insts [odb::dbInst_create $block $master "spare_${group}_$name"]
    }
    set ties {}
    for {set index 0} {$index < 3} {incr index} {
      lappend ties {*}[spare_tie $group $index]
    }
    foreach inst $insts {
      set kind [lindex [split [[$inst getMaster] getName] _] 1]
      set tie_net [lindex $ties [expr {[string match nand* $kind] || [string match nor* $kind] ? 1 : \
        ([string match sdf* $kind] ? 5 : 3)}]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    foreach {tie net} $ties {
      $net setDoNotTouch 1
    }
    set offset [expr {round(($member * 24.0 - ($groups($key) - 1) * 12.0) * $dbu)}]
    set x $centre_x
    foreach inst [concat $insts [list [lindex $ties 0] [lindex $ties 2] [lindex $ties 4]]] {
      $inst setLocation [expr {$x + $offset}] [expr {$centre_y + $offset}]
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr x [[$inst getMaster] getWidth]
      set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
      incr spare_cells
    }
    incr group
  }
}
if {$group != $spare_group_count} {
  error "placed $group spare groups of $spare_group_count"
}
puts [format "Spare cells: %d groups, %d cells, %.0f um2, in %d of %d bins of %d um" $group $spare_cells \
  $spare_area [llength [lsearch -all -not -exact [lmap key [array names groups] {set groups($key)}] 0]] \
  [array size groups] $spare_bin_size]
