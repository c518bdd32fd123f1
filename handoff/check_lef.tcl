source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set handoff_dir [from_env HANDOFF_DIR build/handoff]
set abstract [from_env CHECK_LEF $handoff_dir/$top.lef]

# The abstract is read as a block would be by a parent design, beside the technology LEF alone.
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $abstract
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  fail "no macro $top in $abstract"
  finish LEF
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set layout [def_summary $flow_dir/eco.def]

# SIZE
lassign [dict get $layout die] x0 y0 x1 y1
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {abs($width - ($x1 - $x0)) > 0.001 || abs($height - ($y1 - $y0)) > 0.001} {
  fail "$top is $width x $height um, the die [expr {$x1 - $x0}] x [expr {$y1 - $y0}] um"
} else {
  pass "$top is $width x $height um, as the die"
}

# PINS
set pins {}
set empty {}
foreach mterm [$master getMTerms] {
  lappend pins [$mterm getName]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if {$shapes == 0} {
    lappend empty [$mterm getName]
  }
  incr use([$mterm getSigType])
}
set ports [dict get $layout ports]
set missing [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
set extra [lmap pin $pins {expr {$pin in $ports ? [continue] : $pin}}]
if {[llength $missing] > 0 || [llength $extra] > 0} {
  set differences {}
  if {[llength $missing] > 0} {
    lappend differences "missing [join $missing { }]"
  }
  if {[llength $extra] > 0} {
    lappend differences "extra [join $extra { }]"
  }
  fail "pins differ from the chip's [llength $ports] ports: [join $differences {, }]"
} else {
  pass "[llength $pins] pins, one for each port of the chip ([join [lmap {kind count} [array get use] {string cat "$count $kind"}] {, }])"
}
if {[llength $empty] > 0} {
  fail "pins without a shape: [join $empty { }]"
}

# OBSTRUCTIONS
set blocked {}
foreach obstruction [$master getObstructions] {
  lappend blocked [[$obstruction getTechLayer] getName]
}
set open [lmap layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  expr {$layer in $blocked ? [continue] : $layer}
}]
if {[llength $open] > 0} {
  fail "no obstruction on [join $open {, }]"
} else {
  pass "obstructions on Metal1 to TopMetal2"
}

finish LEF
