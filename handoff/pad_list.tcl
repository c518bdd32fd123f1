source [file join [file dirname [info script]] .. flow settings.tcl]

set handoff_dir [from_env HANDOFF_DIR build/handoff]
file mkdir $handoff_dir
read_db [from_env PAD_LIST_DB $flow_dir/eco.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

array set supply_group {
  sg13g2_IOPadVdd core sg13g2_IOPadVss core sg13g2_IOPadIOVdd I/O sg13g2_IOPadIOVss I/O
}
array set supply_net {
  sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS
}

# PADS BY EDGE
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
  lappend edge_pads($edge) [list $along $inst]
}

# The bond pad of each pad cell is placed by the flow as IO_BOND_<pad>.
set csv [open $handoff_dir/pads.csv w]
puts $csv "edge,order,pad,cell,net,bond_x_um,bond_y_um,group"
set count 0
foreach edge {north east south west} {
  set order 0
  foreach item [lsort -integer -index 0 $edge_pads($edge)] {
    set inst [lindex $item 1]
    set cell [[$inst getMaster] getName]
    set bond [$block findInst IO_BOND_[$inst getName]]
    if {$bond eq "NULL"} {
      error "pad [$inst getName] has no bond pad"
    }
    if {[info exists supply_net($cell)]} {
      set net $supply_net($cell)
      set group "$supply_group($cell) supply"
    } else {
      set iterm [$inst findITerm pad]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getBTerms]] != 1} {
        error "pad [$inst getName] reaches no chip port"
      }
      set net [[lindex [[$iterm getNet] getBTerms] 0] getName]
      set group [expr {$cell eq "sg13g2_IOPadAnalog" ? "analog" : "signal"}]
    }
    set box [$bond getBBox]
    puts $csv [format "%s,%d,%s,%s,%s,%.1f,%.1f,%s" $edge [incr order] [$inst getName] $cell $net \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $group]
    incr count
  }
}
close $csv
puts "pad list: $count pads in $handoff_dir/pads.csv"
