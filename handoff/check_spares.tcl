source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set handoff_dir [from_env HANDOFF_DIR build/handoff]
set list_file [from_env CHECK_SPARES $handoff_dir/spare_cells.csv]
set def_file $flow_dir/eco.def

# The list is held to the routed DEF, read as text, and to the groups of the layout's settings.
# The cells' LEF gives each master's size for the centres.
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
set db [ord::get_db]
if {$spare_group_count == 0} {
  fail "the layout's settings place no spare cells"
  finish spares
}

# ROUTED LAYOUT
# A spare whose output pin stands in a net of the DEF is taken into use.
set units 1
set in_components 0
set in_nets 0
set placed [dict create]
set driving [dict create]
set def [open $def_file]
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
  } elseif {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    set in_components 0
  } elseif {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    break
  } elseif {$in_nets} {
    foreach {match name} [regexp -all -inline {\( (spare_[0-9]+_[a-z_0-9]+) (?:X|Y|Q) \)} $line] {
      dict set driving $name 1
    }
  } elseif {$in_components && [regexp {^\s*- (spare_\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} \
             $line -> name master x y orient]} {
    dict set placed $name [list $master [expr {$x / double($units)}] [expr {$y / double($units)}] $orient]
  }
}
close $def
if {[dict size $placed] == 0} {
  fail "no spare instances in $def_file"
  finish spares
}

# LIST
# The state column, which marks the spares in use, is there only after a change in metal.
set columns {group instance master x_um y_um centre_x_um centre_y_um orientation}
set list [open $list_file]
set with_state 0
if {[gets $list header] >= 0 && [split $header ,] eq [concat $columns state]} {
  set with_state 1
  lappend columns state
} elseif {[split $header ,] ne $columns} {
  fail "$list_file does not start with the columns [join $columns ,] (and state)"
  finish spares
}
set listed [dict create]
set states [dict create]
set bad_rows {}
while {[gets $list line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != [llength $columns]} {
    lappend bad_rows $line
    continue
  }
  lassign $fields group name master x y centre_x centre_y orient state
  if {![regexp "^spare_${group}_" $name] || [dict exists $listed $name]} {
    lappend bad_rows $line
    continue
  }
  dict set listed $name [list $master $x $y $centre_x $centre_y $orient]
  if {$with_state} {
    dict set states $name $state
  }
}
close $list
if {[llength $bad_rows] > 0} {
  fail "[llength $bad_rows] rows malformed, repeated or in the wrong group, first: [lindex $bad_rows 0]"
}

# EVERY INSTANCE, MASTER, PLACE AND ORIENTATION
set missing [lmap name [dict keys $placed] {expr {[dict exists $listed $name] ? [continue] : $name}}]
set extra [lmap name [dict keys $listed] {expr {[dict exists $placed $name] ? [continue] : $name}}]
if {[llength $missing] > 0} {
  fail "[llength $missing] spare instances of the layout not listed: [join [lrange [lsort -dictionary $missing] 0 9] {, }]"
}
if {[llength $extra] > 0} {
  fail "[llength $extra] listed instances not in the layout: [join [lrange [lsort -dictionary $extra] 0 9] {, }]"
}
set differ {}
dict for {name row} $listed {
  if {![dict exists $placed $name]} {
    continue
  }
  lassign [dict get $placed $name] master x y orient
  lassign $row list_master list_x list_y centre_x centre_y list_orient
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    lappend differ "$name: no master $master in the cells' LEF"
    continue
  }
  set width [expr {[$cell getWidth] / double($units)}]
  set height [expr {[$cell getHeight] / double($units)}]
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  if {$list_master ne $master || $list_orient ne $orient} {
    lappend differ "$name $list_master $list_orient, the layout's $master $orient"
  } elseif {abs($list_x - $x) > 0.0005 || abs($list_y - $y) > 0.0005} {
    lappend differ "$name at ($list_x, $list_y) um, the layout's ($x, $y)"
  } elseif {abs($centre_x - $x - $width / 2) > 0.0005 || abs($centre_y - $y - $height / 2) > 0.0005} {
    lappend differ "$name centre ($centre_x, $centre_y) um, the layout's ([expr {$x + $width / 2}], [expr {$y + $height / 2}])"
  }
}
if {[llength $differ] > 0} {
  fail "[llength $differ] listed instances differ from the layout: [join [lrange $differ 0 9] {; }]"
}
if {[llength $missing] == 0 && [llength $extra] == 0 && [llength $differ] == 0 && [llength $bad_rows] == 0} {
  pass "[dict size $listed] rows, every spare instance of the routed layout at its master, place and orientation"
}

# SPARES IN USE
if {$with_state} {
  set wrong_state {}
  set taken 0
  dict for {name state} $states {
    if {[regexp {^spare_[0-9]+_tie_} $name]} {
      set expected tie
    } elseif {[dict exists $driving $name]} {
      set expected taken
    } else {
      set expected free
    }
    if {$state ne $expected} {
      lappend wrong_state "$name $state, the layout's $expected"
    } elseif {$state eq "taken"} {
      incr taken
    }
  }
  if {[llength $wrong_state] > 0} {
    fail "[llength $wrong_state] spare states differ from the layout: [join [lrange $wrong_state 0 9] {; }]"
  } else {
    pass "$taken spares taken into use, each with its output on a net of the routed DEF, the rest free or ties"
  }
}

# GROUPS
# Every group of the settings holds each member cell with its master, and tie-low cells.
set members [dict create]
dict for {name row} $placed {
  regexp {^spare_([0-9]+)_(.+)$} $name -> group member
  dict set members $group $member [lindex $row 0]
}
set expected [dict keys $spare_group_cells]
set wrong {}
for {set group 0} {$group < $spare_group_count} {incr group} {
  if {![dict exists $members $group]} {
    lappend wrong "group $group missing"
    continue
  }
  set held [dict get $members $group]
  foreach {member master} $spare_group_cells {
    if {![dict exists $held $member] || [dict get $held $member] ne $master} {
      lappend wrong "spare_${group}_$member"
    }
  }
  set ties [dict filter $held key tie_low_*]
  if {[dict size $ties] == 0 || [lsort -unique [dict values $ties]] ne $spare_tie_low} {
    lappend wrong "group $group tie cells"
  }
  set sizes([dict size $held]) $group
}
set others [lmap group [dict keys $members] {expr {$group < $spare_group_count ? [continue] : $group}}]
if {[llength $others] > 0} {
  lappend wrong "groups [join $others {, }] beyond $spare_group_count"
}
if {[llength $wrong] > 0} {
  fail "spare groups differ from the settings: [join [lrange $wrong 0 9] {, }]"
} elseif {[array size sizes] != 1} {
  fail "spare groups of [join [lsort -integer [array names sizes]] { and }] cells"
} else {
  set size [lindex [array names sizes] 0]
  pass "$spare_group_count groups of $size cells in the layout ([join $expected {, }] and [expr {$size - [llength $expected]}] tie cells)"
}

finish spares
