source [file join [file dirname [info script]] port_setup.tcl]

proc note {text} {
    lappend ::lines $text
}

proc fault {text} {
    lappend ::faults $text
    puts "FAIL item: $text"
}

proc finish {} {
    set view [expr {$::model eq "" ? "block" : "model"}]
    report_verdict "port loads $view" [lrange $::faults 0 9] "[llength $::lines] checks timed"
}

check_inputs $::env(PORTS_FILE)

# ports and their checks
set file [open $::env(PORTS_FILE)]
set checked {}
foreach line [split [string trim [read $file]] \n] {
    if {[lindex $line 0] eq "port"} {
        lassign $line - name clock
        dict set checked $name [list $clock [lrange $line 3 end]]
    }
}
close $file
if {![dict size $checked]} {
    fault "no port with a check in $::env(PORTS_FILE)"
    finish
}

# design
# The block is the final netlist with its SPEF and the tile as its Liberty model, as the model was written from
# it. The model stands alone in a wrapper of the design's ports.
read_design [file join [file dirname $report_file] ${design}_loads_wrapper.v]

# constraints
# The clocks, derates and case analysis of the functional constraints. The clock ports keep no driver, as in the
# session that wrote the model, so that only the data side differs between drivers.
constrain_design
set_load 4 [all_outputs]

set ports {}
dict for {name entry} $checked {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
        fault "no port $name"
        continue
    }
    lappend ports $port
    set_input_delay 0 -clock [lindex $entry 0] $port
}
if {[llength $faults]} {
    finish
}

# checks under each driver
# The ideal driver is a step at the pin and goes first, since a driving cell set later takes over from the
# transition.
foreach driver $::env(DRIVERS) {
    if {$driver eq "ideal"} {
        set_input_transition 0 $ports
    } else {
        set_driving_cell -lib_cell $driver -pin Y $ports
    }
    dict for {name entry} $checked {
        set port [get_ports $name]
        foreach check [lindex $entry 1] {
            set delay [dict get {setup max hold min} $check]
            foreach edge {rise fall} {
                set paths [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1]
                if {![llength $paths]} {
                    fault "no $check path from $name $edge under $driver"
                    continue
                }
                set slack [get_property [lindex $paths 0] slack]
                set slew [get_property $port slew_${delay}_$edge]
                if {![string is double -strict $slack] || abs($slack) > 1e6 || ![string is double -strict $slew]} {
                    fault "$name $check $edge under $driver has no finite slack or slew ($slack, $slew)"
                    continue
                }
                note [format "%s %s %s %s %.3f %.3f" $name $check $edge $driver $slack $slew]
            }
        }
    }
}
finish
