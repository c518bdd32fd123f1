proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set lanes [setting LANES 2]
set netlist [setting EQUIV_NETLIST [setting SYNTH_NETLIST build/synth/berkane_chip.v]]
set reports [setting SYNTH_REPORTS build/synth]
set stages [setting SYNTH_STAGES build/synth/stages]
set rtl [setting RTL_FILES [lsort [glob rtl/*.v]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# The checker refuses paths through links and inputs in its own folder, so the job
# lives in the real folder and its inputs one level below.
set job [file normalize [setting EQUIV_DIR build/synth/equiv]]
set inputs $job/in
file delete -force $inputs
file mkdir $inputs

# LIBRARIES
# The pad and receiver libraries are the run-time copies that synthesis read.
set libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $reports/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $reports/dphy_rx_slow_1p08V_125C.lib]
foreach library $libraries {
    file copy -force $library $inputs
    read_liberty $library
}

# REFERENCE AND CANDIDATE
read_rtl -top berkane_chip -parameter LANES=$lanes {*}$rtl
write_reference -all_boxes -findings $inputs/findings.txt $inputs/reference.v
set source [open $netlist]
set text [read $source]
close $source

# A netlist from layout carries bond pads, which have no Liberty and only join a pad to its port,
# and scan chains whose last flops drive the scan_out pads. Scan is compared in functional mode:
# scan_en is held at 0 and the scan_out pads get the constant 0 that the RTL gives them.
regsub -all {\n *berkane_bondpad_[A-Za-z0-9_]+ +[^;]*;} $text "" text
foreach pad [regexp -all -inline {u_pad_scan_out_[0-9]+} $text] {
    regsub "($pad +\\(\\.c2p\\()\[^)\]*\\)" $text "\\11'b0)" text
}
# The scan enable reaches the flops through its pad, past which the job's constant does not
# reach, so the copy ties each scan flop's enable to 0 itself. Clock gates keep theirs, as the RTL does.
set patched ""
set start 0
foreach {whole} [regexp -all -indices -inline {sg13g2_sdfrbpq_[0-9]+ [^;]*;} $text] {
    lassign $whole first last
    append patched [string range $text $start [expr {$first - 1}]]
    set cell [string range $text $first $last]
    regsub {\.SCE\([^)]*\)} $cell {.SCE(1'b0)} cell
    append patched $cell
    set start [expr {$last + 1}]
}
append patched [string range $text $start end]
set text $patched

# CLOCK GATES THAT THE RTL LACKS
# Against an RTL without some of the netlist's clock gates, the checker takes those gates as
# enables. Their test enable comes through the scan_en pad, past which the job's constant does
# not reach, so the copy ties it to 0. Gates named in EQUIV_OPEN_GATES get an enable of 1, so
# that their registers load on every clock as in the RTL; what they clock is listed in
# open_registers.txt, and each of these registers stays unproven.
set gates_as_enables [setting EQUIV_GATES_AS_ENABLES 0]
set open_gates [setting EQUIV_OPEN_GATES ""]
if {$gates_as_enables} {
    set source [open $inputs/reference.v]
    set reference_gates {}
    foreach {whole name} [regexp -all -inline {sg13g2_slgcp_[0-9]+ +(\S+) +\(} [read $source]] {
        dict set reference_gates $name 1
    }
    close $source
    set patched ""
    set start 0
    set new_gates {}
    set open_nets {}
    set open_enables {}
    foreach {whole name} [regexp -all -indices -inline {sg13g2_slgcp_[0-9]+ +(\S+) +\([^;]*;} $text] {
        lassign $whole first last
        append patched [string range $text $start [expr {$first - 1}]]
        set cell [string range $text $first $last]
        set name [string range $text {*}$name]
        if {![dict exists $reference_gates $name]} {
            lappend new_gates [string trimleft $name \\]
            regsub {\.SCE\([^)]*\)} $cell {.SCE(1'b0)} cell
        }
        foreach pattern $open_gates {
            if {[string match $pattern [string trimleft $name \\]]} {
                regexp {\.GCLK\(([^)]*)\)} $cell -> net
                regexp {\.GATE\(([^)]*)\)} $cell -> enable
                dict set open_nets [string trim $net] $name
                lappend open_enables "[string trimleft $name \\] [string trimleft [string trim $enable] \\]"
                regsub {\.GATE\([^)]*\)} $cell {.GATE(1'b1)} cell
            }
        }
        append patched $cell
        set start [expr {$last + 1}]
    }
    append patched [string range $text $start end]
    set text $patched
    set list [open $job/new_gates.txt w]
    puts $list [join $new_gates \n]
    close $list
    set list [open $job/open_gates.txt w]
    puts $list [join $open_enables \n]
    close $list
    puts "clock gates that the RTL lacks: [llength $new_gates], held open: [dict size $open_nets]"

    # Every cell on the clock of an open gate, with the gate that clocks it.
    set list [open $job/open_registers.txt w]
    foreach {whole type name pins} [regexp -all -inline {\n +(\S+) +(\S+) +\(([^;]*)\);} $text] {
        foreach {pin net} [regexp -all -inline {\.\w+\(([^()]*)\)} $pins] {
            set net [string trim $net]
            if {[dict exists $open_nets $net] && [dict get $open_nets $net] ne $name} {
                puts $list "[string trimleft $name \\] $type [string trimleft [dict get $open_nets $net] \\]"
            }
        }
    }
    close $list
}

set target [open $inputs/netlist.v w]
puts -nonewline $target $text
close $target
file copy -force $stages $inputs/stages

# An x or a missing case item in the RTL may take any value in the netlist.
set golden_x free
set findings [open $inputs/findings.txt]
foreach line [split [read $findings] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
}
close $findings

# JOB
# The clocks are asynchronous, so the pulse and crossing rule is off. Scan is not stitched in
# this netlist, and scan_en is held at its functional value.
set file [open $job/job.yaml w]
puts $file "input_paths:"
puts $file "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $file "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $file "verilog_design1_top: 'berkane_chip'"
puts $file "verilog_design2_top: 'berkane_chip'"
puts $file "liberty_files: \[[join [lmap library $libraries { string cat in/ [file tail $library] }] {, }]\]"
puts $file "mode: replace"
puts $file "golden_x: $golden_x"
puts $file "coarse_cells: true"
puts $file "clock: \[clk_core, clk_host, spi_sck\]"
puts $file "control_rule: off"
puts $file "constants: {scan_en: 0}"
puts $file "hints: \['in/stages'\]"
if {$gates_as_enables} {
    # The gates open while their reset is held, so a register behind one could load at the
    # clock edge where the reset ends. The resets are synchronized and timed for recovery, so
    # such an edge takes the reset as settled.
    puts $file "clock_gates: as_enables"
    puts $file "race: hold"
}
puts $file "threads: [setting THREADS 4]"
puts $file "budget_wall_s: [setting EQUIV_BUDGET 3600]"
puts $file "report_json: report.json"
puts $file "log_file: equiv.log"
close $file
