source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_db $flow_dir/global_place.odb
set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's domain is the clock mux, pad or macro pin that its clock comes from, traced back
# through buffers, inverters and clock gates, together with the number of inversions.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock nets are large before the tree is built, so each net's answer is kept.
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {[info exists ::domain_of_net($net)]} {
    return $::domain_of_net($net)
  }
  set ::domain_of_net($net) [trace_clock $net]
  return $::domain_of_net($net)
}

proc trace_clock {net} {
  set start $net
  set inverted 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_buf_* -
      sg13g2_dlygate* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_inv_* {
        set net [[$inst findITerm A] getNet]
        set inverted [expr {1 - $inverted}]
      }
      sg13g2_*lgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        return [list [$inst getName] $inverted]
      }
    }
  }
  error "clock net [$start getName] ends open"
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set domain [clock_domain $inst]
  lappend domain_flops($domain) $inst
  lappend flops $inst
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  error "only $flop_count scan flops"
}
puts "Scan flops: $flop_count in [array size domain_flops] clock domains"
foreach domain [lsort [array names domain_flops]] {
  puts [format "  %-45s %-8s %6d" [lindex $domain 0] [expr {[lindex $domain 1] ? "falling" : "rising"}] \
    [llength $domain_flops($domain)]]
}

# ORDER BY LOCATION
# Each domain is walked in horizontal bands, east and west in turn, starting from the end
# nearest to where the previous domain stopped. Within one source the flops on the inverted
# clock come first, so that no bit is lost where the chain turns to the rising edge.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {insts from_top} {
  set ys {}
  foreach inst $insts {
    lappend ys [lindex [centre $inst] 1]
  }
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set bands [expr {max(1, int(ceil(sqrt([llength $insts] / 4.0))))}]
  set height [expr {max(1, ($top - $bottom + 1) / double($bands))}]
  foreach inst $insts {
    set band [expr {min($bands - 1, int(([lindex [centre $inst] 1] - $bottom) / $height))}]
    if {$from_top} {
      set band [expr {$bands - 1 - $band}]
    }
    lappend members($band) [list [lindex [centre $inst] 0] $inst]
  }
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    if {![info exists members($band)]} {
      continue
    }
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer -index 0 $direction $members($band)] {
      lappend order [lindex $item 1]
    }
  }
  return $order
}

set sources {}
foreach domain [array names domain_flops] {
  lappend sources [lindex $domain 0]
}
set order {}
set last_y 0
set first_source 1
foreach source [lsort -unique $sources] {
  # The chains start at the first source, whose rising-edge flops therefore come first: a chain
  # must start and end on a rising-edge flop, since scan_in settles only by mid-cycle and
  # scan_out has 12 ns from the rising edge.
  set halves [expr {$first_source ? {0 1} : {1 0}}]
  set first_source 0
  foreach inverted $halves {
    if {![info exists domain_flops([list $source $inverted])]} {
      continue
    }
    set insts $domain_flops([list $source $inverted])
    set box_top 0
    set box_bottom [expr {1 << 40}]
    foreach inst $insts {
      set y [lindex [centre $inst] 1]
      set box_top [expr {max($box_top, $y)}]
      set box_bottom [expr {min($box_bottom, $y)}]
    }
    set from_top [expr {abs($box_top - $last_y) < abs($last_y - $box_bottom)}]
    set walk [serpentine $insts $from_top]
    set last_y [lindex [centre [lindex $walk end]] 1]
    foreach inst $walk {
      lappend order $inst
      set domain_of($inst) $source
      set falling($inst) $inverted
    }
  }
}

# CHAINS
# The walk is cut into chains of equal length. A chain never ends on a synchronizer's first
# stage, and starts and ends on rising-edge flops: the cut moves back by a flop until it does.
proc bad_end {inst} {
  expr {[string match *sync_stage1* [$inst getName]] || $::falling($inst)}
}
set chain_starts {0}
for {set chain 1} {$chain < $scan_chain_count} {incr chain} {
  set cut [expr {($chain * $flop_count) / $scan_chain_count}]
  while {[bad_end [lindex $order [expr {$cut - 1}]]] || $falling([lindex $order $cut])} {
    incr cut -1
  }
  lappend chain_starts $cut
}
lappend chain_starts $flop_count
set tail [expr {$flop_count - 1}]
while {[bad_end [lindex $order $tail]]} {
  incr tail -1
}
if {$tail != $flop_count - 1} {
  set order [concat [lrange $order 0 [expr {$tail - 1}]] [lrange $order [expr {$tail + 1}] end] \
    [list [lindex $order $tail]]]
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst anchor} {
  set box [$anchor getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# A lockup latch passes the last bit of one domain on the falling phase of that domain's own
# clock, so the next domain's first flop keeps half a cycle of hold whatever the skew. A rising-
# edge flop followed by a falling-edge one of the same source needs one too: without it the
# falling-edge flop takes the bit that its neighbour took half a cycle before, and the chain
# loses a bit.
set latch_master [$db findMaster $scan_lockup_latch]
set tie_master [$db findMaster $scan_tie_high]
set latches 0
proc lockup {from} {
  global block latch_master tie_master latches
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
  set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$latches"]
  place_near $latch $from
  place_near $tie $from
  set high [odb::dbNet_create $block "scan_lockup_high_$latches"]
  set out [odb::dbNet_create $block "scan_lockup_q_$latches"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect [output_net $from]
  [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
  [$latch findITerm Q] connect $out
  incr latches
  return $out
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [lindex $chain_starts $chain]
  set last [expr {[lindex $chain_starts [expr {$chain + 1}]] - 1}]
  [[lindex $order $first] findITerm SCD] connect [pad_core_net "scan_in\[$chain\]"]
  for {set index [expr {$first + 1}]} {$index <= $last} {incr index} {
    set from [lindex $order [expr {$index - 1}]]
    set to [lindex $order $index]
    if {$domain_of($from) eq $domain_of($to) && !(!$falling($from) && $falling($to))} {
      [$to findITerm SCD] connect [output_net $from]
    } else {
      [$to findITerm SCD] connect [lockup $from]
    }
  }

  # The scan output pad loses the constant that the netlist gave it.
  set tail_flop [lindex $order $last]
  set pad_pin [[port_pad "scan_out\[$chain\]"] findITerm c2p]
  set constant [$pad_pin getNet]
  $pad_pin disconnect
  $pad_pin connect [output_net $tail_flop]
  if {$constant ne "NULL" && [llength [$constant getITerms]] == 1 && [llength [$constant getBTerms]] == 0} {
    set tie [[lindex [$constant getITerms] 0] getInst]
    odb::dbNet_destroy $constant
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  puts [format "Chain %d: %d flops, scan_in\[%d\] to scan_out\[%d\], ends on %s" \
    $chain [expr {$last - $first + 1}] $chain $chain [$tail_flop getName]]
}
puts "Lockup latches: $latches"

# SCAN ENABLE TREE
# The enable reaches every scan flop, so it gets a tree of buffers within the kit's fanout of 8,
# built by cutting each group of sinks across its longer side into parts of whole groups of 8.
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 0]
    lappend ys [lindex $sink 1]
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $sinks]
  set groups [expr {([llength $sorted] + $size - 1) / $size}]
  set half [expr {$groups > 1 ? $size * ($groups / 2) : [llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_sinks [lrange $sorted $half end] $size]]
}

set scan_enable [pad_core_net scan_en]
set buffer_master [$db findMaster $scan_buffer]
set sinks {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    set box [[$iterm getInst] getBBox]
    lappend sinks [list [$box xMin] [$box yMin] $iterm]
  }
}
set level 0
set buffers 0
while {[llength $sinks] > $scan_fanout} {
  set next {}
  foreach group [split_sinks $sinks $scan_fanout] {
    set x 0
    set y 0
    foreach sink $group {
      incr x [lindex $sink 0]
      incr y [lindex $sink 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$buffers"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "scan_en_${level}_$buffers"]
    [$buffer findITerm X] connect $net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend next [list $x $y [$buffer findITerm A]]
    incr buffers
  }
  set sinks $next
  incr level
}
foreach sink $sinks {
  set iterm [lindex $sink 2]
  if {[$iterm getNet] ne $scan_enable} {
    $iterm connect $scan_enable
  }
}
puts "Scan enable: $buffers buffers in $level levels"

write_stage scan_stitch
