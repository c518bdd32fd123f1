# Instances of kept modules by path, read after linking, since synthesis removes them from the queries.
proc unit_modules {} {
    set modules [dict create {} [get_name [current_design]]]
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical]} {
            dict set modules [get_full_name $cell] [get_property $cell ref_name]
        }
    }
    return $modules
}

# The constraints name cells and pins by their flat names (u_core.u_reg_file.rdata*), which do not
# cross the borders of kept modules. Each query is replaced by the objects that its patterns find
# in the flat spelling, so the run takes the same exceptions as the flat synthesis. A query that
# finds nothing stays as written and warns as it would there.
proc unit_sdc {sdc copy} {
    set names [dict create]
    foreach cell [get_cells -hierarchical *] {
        set full [get_full_name $cell]
        dict set names [string map {/ .} $full] $full
    }

    set file [open $sdc]
    set text [read $file]
    close $file

    set query {\[get_(cells|pins)( -quiet)? (\{[^\}]*\}|[^\]\s]+)\]}
    set result ""
    set start 0
    while {[regexp -indices -start $start $query $text whole kind quiet patterns]} {
        set kind [string range $text {*}$kind]
        set patterns [string trim [string range $text {*}$patterns] "{}"]
        set found {}
        foreach pattern $patterns {
            set pin ""
            if {$kind eq "pins"} {
                set pin [string range $pattern [expr {[string last / $pattern] + 1}] end]
                set pattern [string range $pattern 0 [expr {[string last / $pattern] - 1}]]
            }
            set pattern [string map {[ \\[ ] \\]} $pattern]
            foreach flat [dict keys $names] {
                if {![string match $pattern $flat]} continue
                set cell [dict get $names $flat]
                if {$kind eq "cells"} {
                    lappend found $cell
                } else {
                    foreach object [get_pins -quiet $cell/$pin] { lappend found [get_full_name $object] }
                }
            }
        }
        append result [string range $text $start [expr {[lindex $whole 0] - 1}]]
        if {[llength $found] > 0} {
            append result "\[get_$kind \{[lsort -unique $found]\}\]"
        } else {
            append result [string range $text {*}$whole]
        }
        puts "unit constraints: get_$kind $patterns, [llength [lsort -unique $found]] objects"
        set start [expr {[lindex $whole 1] + 1}]
    }
    append result [string range $text $start end]

    set file [open $copy w]
    puts -nonewline $file $result
    close $file
    return $copy
}

# One line per kept instance with the cells placed directly in it. Flops are edge-triggered
# registers other than macros; macros counts the SRAMs, the receiver and the pads.
proc unit_report {modules file} {
    set registers [dict create]
    foreach cell [all_registers -edge_triggered -cells] {
        if {![get_property $cell is_macro]} { dict set registers [get_full_name $cell] 1 }
    }

    foreach count {cells flops macros} {
        set $count [dict create]
        foreach path [dict keys $modules] { dict set $count $path 0 }
    }
    set total 0
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        set path $name
        while {1} {
            set cut [string last / $path]
            set path [expr {$cut < 0 ? "" : [string range $path 0 [expr {$cut - 1}]]}]
            if {[dict exists $modules $path]} break
        }
        dict incr cells $path
        if {[dict exists $registers $name]} { dict incr flops $path }
        if {[get_property $cell is_macro] || [string match sg13g2_IOPad* [get_property $cell ref_name]]} {
            dict incr macros $path
        }
        incr total
    }

    set out [open $file w]
    puts $out "instance\tmodule\tcells\tflops\tmacros"
    set sum 0
    foreach path [lsort [dict keys $modules]] {
        set instance [expr {$path eq "" ? "." : $path}]
        puts $out [join [list $instance [dict get $modules $path] [dict get $cells $path] \
            [dict get $flops $path] [dict get $macros $path]] \t]
        incr sum [dict get $cells $path]
    }
    close $out
    if {$sum != $total} { error "unit report holds $sum of $total cells" }
}
