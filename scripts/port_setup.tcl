set design $::env(DESIGN)
set report_file $::env(REPORT)
set corner $::env(CORNER)
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : ""}]
set faults {}
set lines {}

# The script that sources this file defines note, fault and finish, and its finish ends in report_verdict.
source [file join [file dirname [info script]] verdict.tcl]

proc check_inputs {{others {}}} {
    foreach path [concat $::env(LIB_FILES) $::env(NETLISTS) [lmap {instance spef} $::env(SPEFS) { set spef }] \
            $::model $others] {
        if {![file isfile $path]} {
            fault "missing $path"
        }
    }
    if {[llength $::faults]} {
        finish
    }
}

# Flat, the netlists of every level are linked and each SPEF is read at the instance path given with it. With a
# model, a wrapper of the design's own ports holds the design as one cell of that Liberty; the wrapper's ports are
# returned.
proc read_design {wrapper} {
    if {[info exists ::env(THREADS)]} {
        set_thread_count $::env(THREADS)
    }
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    if {$::model eq ""} {
        foreach netlist $::env(NETLISTS) {
            read_verilog $netlist
        }
        link_design $::design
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
        return {}
    }

    read_liberty $::model
    file mkdir [file dirname $wrapper]
    set file [open [lindex $::env(NETLISTS) end]]
    set header [read $file 200000]
    close $file
    set declarations [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $header]
    set names [lmap {line direction range name} $declarations { set name }]
    set file [open $wrapper w]
    puts $file "module ${::design}_wrapper ([join $names {, }]);"
    foreach {line direction range name} $declarations {
        puts $file "  $direction $range $name;"
    }
    puts $file "  $::design u_model ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${::design}_wrapper
    return $names
}

# clocks, derates and case analysis
proc constrain_design {} {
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
        lassign [dict get {ss {1.5 0.9} tt {1.1 0.9} ff {1.1 0.7}} $::corner] late early
        set_timing_derate -cell_delay -late $late $sram
        set_timing_derate -cell_delay -early $early $sram
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
