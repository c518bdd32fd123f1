proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set lanes [setting LANES 2]
set netlist [setting SYNTH_NETLIST build/synth/berkane_chip.v]
set reports [setting SYNTH_REPORTS build/synth]
set stages [setting SYNTH_STAGES build/synth/stages]
set sdc [setting SYNTH_SDC constraints/berkane_func.sdc]
set hierarchy [setting SYNTH_HIERARCHY flat]
set rtl [setting RTL_FILES [lsort [glob rtl/*.v]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $reports
set_thread_count [setting THREADS 4]

# ANALOG PADS
# The kit's analog pad has placeholder arcs of 1000 ns, tabled from 10 to 200 ns of slew, which
# mapping refuses as out of range (MAP-001). Its pins and the receiver's analog pins are also all
# inout, so every analog net has several drivers, which leaves the equivalence check without
# guides (FLOW-008). Run-time copies drop the pad's arcs and make these pins one-way (pad in,
# padres out, receiver in). The analog nets hold no logic, so the netlist is the same.
set file [open $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set text [read $file]
close $file
set cell [string first "cell (sg13g2_IOPadAnalog)" $text]
while {[set group [string first "timing ()" $text $cell]] >= 0} {
    set depth 0
    for {set end [string first "\{" $text $group]} {$end < [string length $text]} {incr end} {
        set char [string index $text $end]
        if {$char eq "\{"} { incr depth }
        if {$char eq "\}" && [incr depth -1] == 0} break
    }
    set text [string replace $text $group $end]
}
regsub {(pin \(pad\) \{\s*)direction : inout;\s*function : "\(pad\)";} $text {\1direction : input;} text
regsub {(pin \(padres\) \{\s*)direction : inout;} $text {\1direction : output;} text
set pads $reports/sg13g2_io_slow_1p08V_3p0V_125C.lib
set file [open $pads w]
puts -nonewline $file $text
close $file

set file [open views/dphy_rx/dphy_rx_slow_1p08V_125C.lib]
set text [read $file]
close $file
set receiver $reports/dphy_rx_slow_1p08V_125C.lib
set file [open $receiver w]
puts -nonewline $file [string map {"direction : inout;" "direction : input;"} $text]
close $file

# LIBRARIES
# The cells come first, since the first Liberty sets the units; the macros follow.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pads
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $receiver

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef views/dphy_rx/dphy_rx.lef

# CELL CHOICE
# Pads and clock gates appear only where the RTL places them. The hold cell and
# sg13g2_dfrbp_2 stay out, as in the OpenROAD flow's platform for the kit. Without
# sg13g2_a22oi_1 the mapper builds each enable flop's feedback and each table read
# from mux2 cells rather than an a22oi and an inverter: about 10% fewer cells for
# 0.5% more area.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_a22oi_1}

# REGISTERS
# Registers keep their names, values and polarity, so the netlist pairs with the
# RTL register by register in the equivalence check and in the sign-off RTL check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# DESIGN
# A run by unit (SYNTH_HIERARCHY=kept) keeps every module, so cells stay in the unit that the RTL
# gives them. It reads the constraints through a copy that names the objects behind the kept borders.
if {$hierarchy eq "kept"} {
    source tools/synth_units.tcl
    set_keep_hierarchy -all
} elseif {$hierarchy ne "flat"} {
    error "SYNTH_HIERARCHY is $hierarchy, not flat or kept"
}
read_rtl -top berkane_chip -parameter LANES=$lanes {*}$rtl
if {$hierarchy eq "kept"} {
    link_design
    set modules [unit_modules]
    set sdc [unit_sdc $sdc $reports/unit_constraints.sdc]
}
read_sdc -read_dir /opt/signoff $sdc

# Synthesis takes clocks as ideal, so the forwarded clock lacks the delay through its own DDR cell
# and pad that the video pins are timed against. The DDR cells are fixed instances with no logic to build.
set_false_path -to [get_ports {vid_data[*] vid_fval vid_lval}]

# The 4 mA pad alone takes about 8.6 ns into the 10 pF board load at the slow corner, so the
# bound on irq is out of reach of any logic. It would otherwise relax every clock (FLOW-042).
set_false_path -to [get_ports irq]

synthesize -stages $stages

# REPORTS
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_cell_usage -flat > $reports/cells.txt
report_check_types -violators > $reports/design_rules.txt
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -to $clock -path_count 5 > $reports/paths_$name.txt
}
write_register_record -flat $reports/registers.tsv
if {$hierarchy eq "kept"} {
    report_cell_usage > $reports/cells_by_module.txt
    unit_report $modules $reports/units.tsv
}

write_netlist -flat $netlist
