# CORNER LIBRARIES
# Cells, pads, SRAM, bond pad and receiver at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C.
set kit_io_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set corner_libs(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $platform_dir/lib/${sram_master}_slow_1p08V_125C.lib \
  views/bondpad/berkane_bondpad_70_slow_1p08V_125C.lib \
  views/dphy_rx/dphy_rx_slow_1p08V_125C.lib]
set corner_libs(typ) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_io_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $platform_dir/lib/${sram_master}_typ_1p20V_25C.lib \
  views/bondpad/berkane_bondpad_70_typ_1p20V_25C.lib \
  views/dphy_rx/dphy_rx_typ_1p20V_25C.lib]
set corner_libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $platform_dir/lib/${sram_master}_fast_1p32V_m55C.lib \
  views/bondpad/berkane_bondpad_70_fast_1p32V_m40C.lib \
  views/dphy_rx/dphy_rx_fast_1p32V_m40C.lib]

proc read_corner_libraries {corner} {
  if {![info exists ::corner_libs($corner)]} {
    error "no corner $corner, only [array names ::corner_libs]"
  }
  foreach lib $::corner_libs($corner) {
    read_liberty $lib
  }
}

# Cells with no logic, which the netlist without physical cells leaves out.
proc physical_only {master} {
  expr {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP PAD_SPACER}
        || [string match ENDCAP* [$master getType]] || [string match *decap* [$master getName]]}
}

# Die box in um, port names, the number of instances of each master and the master of each spare
# cell (spare_*) in a DEF.
proc def_summary {path} {
  set summary [dict create die {} ports {}]
  set masters [dict create]
  set spares [dict create]
  set units 1
  set section ""
  set def [open $path]
  while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      dict set summary die [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($units)}}]
    } elseif {[regexp {^(COMPONENTS|PINS) } $line -> section]} {
    } elseif {[regexp {^END (COMPONENTS|PINS)} $line]} {
      set section ""
    } elseif {$section eq "COMPONENTS" && [regexp {^\s*- (\S+) (\S+)} $line -> name master]} {
      dict incr masters $master
      if {[string match spare_* $name]} {
        dict set spares $name $master
      }
    } elseif {$section eq "PINS" && [regexp {^\s*- (\S+) } $line -> name]} {
      dict lappend summary ports [string map {\\ {}} $name]
    } elseif {[regexp {^(SPECIALNETS|NETS) } $line]} {
      break
    }
  }
  close $def
  dict set summary masters $masters
  dict set summary spares $spares
  return $summary
}

# CHECK RESULTS
set failures 0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

proc pass {message} {
  puts "pass  $message"
}

proc finish {check} {
  if {$::failures > 0} {
    puts "$check check: $::failures failures"
    exit 1
  }
  puts "$check check: passed"
}
