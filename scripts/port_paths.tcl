set design $::env(DESIGN)
set report_file $::env(REPORT)
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : ""}]
set faults {}
set lines {}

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
    if {[llength $::faults]} {
        set verdict "FAIL port paths $view: [llength $::faults] failed ([join $::faults {; }])"
    } else {
        set verdict "PASS port paths $view: [llength $::env(PORTS)] ports timed"
    }
    file mkdir [file dirname $::report_file]
    set file [open $::report_file w]
    puts $file [join $::lines \n]
    puts $file $verdict
    close $file
    puts $verdict
    exit [expr {[llength $::faults] > 0}]
}

foreach path [concat $::env(LIB_FILES) $::env(NETLISTS) [lmap {instance spef} $::env(SPEFS) { set spef }] $model] {
    if {![file isfile $path]} {
        fault "missing $path"
    }
}
if {[llength $faults]} {
    finish
}

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# design
# Flat, the netlists of every level are linked and each SPEF is read at the instance path given with it. With a
# model, a wrapper of the design's own ports holds the design as one cell of that Liberty.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
if {$model eq ""} {
    foreach netlist $::env(NETLISTS) {
        read_verilog $netlist
    }
    link_design $design
    foreach {instance spef} $::env(SPEFS) {
        if {$instance eq "."} {
            read_spef $spef
        } else {
            set cells [get_cells -quiet $instance]
            if {![llength $cells]} {
                fault "no instance matches $instance for $spef"
            }
            foreach cell $cells {
                read_spef -path [get_full_name $cell] $spef
            }
        }
    }
} else {
    read_liberty $model
    set file [open [lindex $::env(NETLISTS) end]]
    set header [read $file 200000]
    close $file
    set declarations [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $header]
    set names [lmap {line direction range name} $declarations { set name }]
    set wrapper [file join [file dirname $report_file] ${design}_wrapper.v]
    set file [open $wrapper w]
    puts $file "module ${design}_wrapper ([join $names {, }]);"
    foreach {line direction range name} $declarations {
        puts $file "  $direction $range $name;"
    }
    puts $file "  $design u_model ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${design}_wrapper
    note "model $model in a wrapper of [llength $names] ports"
}

# constraints
# Both views get the same clocks, derates, drivers and loads, and a delay of 0 outside on every port timed, so the
# difference between their slacks is the model's own. The SRAM's derates are those of the corner, as in the
# block's constraints.
set corner $::env(CORNER)
create_clock -name gclk -period 889 [get_ports gclk]
create_clock -name rclk -period 10000 [get_ports rclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $sram]} {
    lassign [dict get {ss {1.5 0.9} tt {1.1 0.9} ff {1.1 0.7}} $corner] late early
    set_timing_derate -cell_delay -late $late $sram
    set_timing_derate -cell_delay -early $early $sram
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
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
