source [file join [file dirname [info script]] .. flow settings.tcl]

set handoff_dir [from_env HANDOFF_DIR build/handoff]
file mkdir $handoff_dir
read_db $flow_dir/eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE INSTANCES
# The flow names each spare cell spare_<group>_<member>, the tie cells included.
set rows {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> group member]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "spare cell [$inst getName] is not placed"
  }
  lappend rows [list $group $member $inst]
}
if {[llength $rows] == 0} {
  error "no spare cells in $flow_dir/eco.odb"
}

# Orientations are written as DEF names them.
array set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}

# After a change in metal, a state column tells the spares taken into use from the free ones by
# whether their output drives a net. Tie cells are listed as ties.
set with_state [from_env SPARE_STATE 0]
proc spare_state {member inst} {
  if {[string match tie_* $member]} {
    return tie
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return taken
    }
  }
  return free
}

set csv [open $handoff_dir/spare_cells.csv w]
puts $csv "group,instance,master,x_um,y_um,centre_x_um,centre_y_um,orientation[expr {$with_state ? ",state" : ""}]"
set groups {}
set taken 0
foreach row [lsort -integer -index 0 [lsort -dictionary -index 1 $rows]] {
  lassign $row group member inst
  set box [$inst getBBox]
  set line [format "%d,%s,%s,%.3f,%.3f,%.3f,%.3f,%s" $group [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    $def_orient([$inst getOrient])]
  if {$with_state} {
    set state [spare_state $member $inst]
    append line ,$state
    if {$state eq "taken"} {
      incr taken
    }
  }
  puts $csv $line
  dict incr groups $group
}
close $csv
puts "spare list: [llength $rows] cells in [dict size $groups] groups[expr {$with_state ? ", $taken taken" : ""}] in $handoff_dir/spare_cells.csv"
