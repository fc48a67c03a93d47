source [file join [file dirname [info script]] port_setup.tcl]

proc note {text} {
    lappend ::lines $text
    puts $text
}

proc fault {text} {
    lappend ::faults $text
    note "FAIL item: $text"
}

proc finish {} {
    set view [expr {$::model eq "" ? "flat" : "model"}]
    report_verdict "port paths $view" $::faults "[llength $::env(PORTS)] ports timed"
}

check_inputs

# design
set names [read_design [file join [file dirname $report_file] ${design}_wrapper.v]]
if {$model ne ""} {
    note "model $model in a wrapper of [llength $names] ports"
}

# constraints
# Both views get the same clocks, derates, drivers and loads, and a delay of 0 outside on every port timed, so the
# difference between their slacks is the model's own. The SRAM's derates are those of the corner, as in the
# block's constraints.
constrain_design
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# slack of the flat view, to set beside the model's
set flat {}
if {$model ne "" && [info exists ::env(FLAT_REPORT)]} {
    set file [open $::env(FLAT_REPORT)]
    set text [string trim [read $file]]
    close $file
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\S+$} $line -> name setup hold]} {
            dict set flat $name [list $setup $hold]
        }
    }
    if {![string match "PASS *" [lindex [split $text \n] end]]} {
        fault "the flat report $::env(FLAT_REPORT) did not pass"
    }
}

# paths
# The model holds one check or arc at each port, the worst over the registers behind it, so the flat view is timed
# to or from the port alone as well.
note "port paths at $corner, [expr {$model eq "" ? "flat" : "through $model"}], written by scripts/port_paths.tcl"
note [format "%-20s %9s %9s  %s" port "setup ps" "hold ps" "register"]
set ports {}
foreach name $::env(PORTS) {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
        fault "no port $name"
        continue
    }
    lappend ports $port
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock gclk $port
    } else {
        set_output_delay 0 -clock gclk $port
    }
}
foreach port $ports {
    set name [get_full_name $port]
    set input [expr {[get_property $port direction] eq "input"}]
    set slacks {}
    foreach delay {max min} {
        set paths [find_timing_paths {*}[expr {$input ? [list -from $port] : [list -to $port]}] -path_delay $delay \
            -group_path_count 1]
        if {![llength $paths]} {
            fault "no timed $delay path at $name"
            break
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            fault "$name has no finite $delay slack ($slack)"
            break
        }
        lappend slacks $slack
        if {$delay eq "max"} {
            set register [get_full_name [get_property $path [expr {$input ? "endpoint" : "startpoint"}]]]
        }
    }
    if {[llength $slacks] != 2} continue
    lassign $slacks setup hold
    set text [format "%-20s %9.1f %9.1f  %s" $name $setup $hold $register]
    if {$model ne "" && [info exists ::env(FLAT_REPORT)]} {
        if {![dict exists $flat $name]} {
            fault "$name is not in the flat report"
            continue
        }
        lassign [dict get $flat $name] flat_setup flat_hold
        append text [format "  flat %.1f %.1f, model - flat %+.1f %+.1f" $flat_setup $flat_hold \
            [expr {$setup - $flat_setup}] [expr {$hold - $flat_hold}]]
    }
    note $text
}
finish
