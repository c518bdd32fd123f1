source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set handoff_dir [from_env HANDOFF_DIR build/handoff]
set netlist [from_env CHECK_NETLIST $handoff_dir/${top}_physical.v]

# The netlist is read by the router against the cells' LEF. With its physical cells it must hold
# every instance of the routed layout, master by master, and without them every other one.
set physical [expr {[from_env CHECK_PHYSICAL 1] != 0}]
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $netlist
link_design $top
set block [ord::get_db_block]
set linked [dict create]
foreach inst [$block getInsts] {
  dict incr linked [[$inst getMaster] getName]
}
set layout [def_summary $flow_dir/eco.def]
set placed [dict get $layout masters]
if {!$physical} {
  set placed [dict filter $placed script {master count} {
    expr {![physical_only [[ord::get_db] findMaster $master]]}
  }]
}

set differ {}
foreach master [lsort -unique [concat [dict keys $placed] [dict keys $linked]]] {
  set layout_count [expr {[dict exists $placed $master] ? [dict get $placed $master] : 0}]
  set netlist_count [expr {[dict exists $linked $master] ? [dict get $linked $master] : 0}]
  if {$layout_count != $netlist_count} {
    lappend differ "$master $netlist_count of $layout_count"
  }
}
set total [tcl::mathop::+ {*}[dict values $placed]]
if {[llength $differ] > 0} {
  fail "instances differ from the routed layout: [join [lrange $differ 0 9] {, }]"
} else {
  pass "[llength [$block getInsts]] instances of [dict size $linked] masters, as the routed layout's $total[expr {$physical ? "" : " without physical cells"}]"
}

# A layout with spare cells must keep their names in both netlists, because a metal-only change
# finds them by name.
set spares [dict get $layout spares]
if {[dict size $spares] > 0} {
  set renamed [lmap {name master} $spares {
    set inst [$block findInst $name]
    expr {$inst ne "NULL" && [[$inst getMaster] getName] eq $master ? [continue] : $name}
  }]
  if {[llength $renamed] > 0} {
    fail "[llength $renamed] spare cells of the routed layout not in the netlist under their names: [join [lrange $renamed 0 9] {, }]"
  } else {
    pass "[dict size $spares] spare cells under the routed layout's names"
  }
}

set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set supplies {VDD VSS IOVDD IOVSS}
set layout_ports [lmap port [dict get $layout ports] {
  expr {$port in $supplies ? [continue] : $port}
}]
if {[lsort $ports] ne [lsort $layout_ports]} {
  fail "ports differ from the routed layout's [llength $layout_ports] signal ports"
} else {
  pass "[llength $ports] signal ports, as the routed layout's"
}

finish netlist
