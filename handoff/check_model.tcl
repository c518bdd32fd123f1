source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set handoff_dir [from_env HANDOFF_DIR build/handoff]
set model_dir [from_env CHECK_MODEL_DIR $handoff_dir]

# MODELS
# Each corner's model is read for its own corner.
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $model_dir/${top}_$corner.lib
}

# WRAPPER
# The model stands as one instance in a top of the chip's own ports, taken from the netlist.
set netlist [open $handoff_dir/$top.v]
set declarations {}
set names {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations " $direction $range$name;"
    lappend names $name
  } elseif {[regexp {^\s*[A-Za-z_]\w*\s+\S+\s*\(} $line] && [llength $names] > 0} {
    break
  }
}
close $netlist
file mkdir $handoff_dir/work
set wrapper [open $handoff_dir/work/model_top.v w]
puts $wrapper "module model_top ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper " $top u_chip ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $handoff_dir/work/model_top.v
link_design model_top
puts "model_top: [llength $names] ports"

# ARCS
# Every output that the functional constraints time has an arc into it in each corner's own cell,
# and every timed input a check. The D-PHY's analog pins, the scan pins and the mode pins are not
# timed in this mode.
set timed_pins {vid_clk vid_data[*] vid_fval vid_lval irq spi_miso scan_out[*] spi_mosi spi_cs_n rst_n}
set pins [lmap port [get_ports $timed_pins] {get_full_name $port}]
foreach corner $corners {
  with_output_to_variable text {report_lib_cell ${top}_$corner/$top}
  set reached {}
  foreach {match to} [regexp -all -line -inline {^ \S+ -> (\S+)$} $text] {
    lappend reached $to
  }
  set missing [lmap pin $pins {expr {$pin in $reached ? [continue] : $pin}}]
  if {[llength $missing] > 0} {
    fail "$corner model: no arc into [join $missing {, }]"
  } else {
    pass "$corner model: arcs into all [llength $pins] timed pins"
  }
}

# PATH THROUGH THE MODEL
# No clock is defined here, so clk_host is a plain input and its arc to vid_clk a path from an
# input to an output. The three corners must come out in order.
foreach corner $corners {
  with_output_to_variable text {
    report_checks -unconstrained -corner $corner -from [get_ports clk_host] -to [get_ports vid_clk] -digits 3
  }
  if {[regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
    set delay($corner) $arrival
    pass "$corner model: clk_host to vid_clk $arrival ns"
  } else {
    fail "$corner model: no path from clk_host to vid_clk"
  }
}
if {[array size delay] == 3} {
  if {$delay(slow) > $delay(typ) && $delay(typ) > $delay(fast)} {
    pass "clk_host to vid_clk slow > typical > fast"
  } else {
    fail "clk_host to vid_clk out of order: slow $delay(slow), typical $delay(typ), fast $delay(fast) ns"
  }
}

# The minimum period of clk_core is the figure that a model written with several corners loaded
# takes from the slow corner.
foreach corner $corners {
  set model [open $model_dir/${top}_$corner.lib]
  set text [read $model]
  close $model
  if {[regexp {pin\("clk_core"\).*?timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"} \
         $text -> period($corner)]} {
    pass "$corner model: clk_core minimum period $period($corner) ns"
  } else {
    fail "$corner model: no minimum period on clk_core"
  }
}
if {[array size period] == 3} {
  if {$period(slow) > $period(typ) && $period(typ) > $period(fast)} {
    pass "clk_core minimum period slow > typical > fast"
  } else {
    fail "clk_core minimum period out of order: slow $period(slow), typical $period(typ), fast $period(fast) ns"
  }
}

finish model
