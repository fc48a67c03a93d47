source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

# Hold at the fast corner in the timer that sign-off uses, since the router's own timer read a scan link after the
# ECO 21 ps better than sign-off did.
set margin $::env(HOLD_MARGIN)
read_corner_libraries [list ff $::env(FAST_LIB_FILES)]
read_def $::env(DEF)
link_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $::env(SPEF)

proc hold_slacks {bound} {
    set slacks {}
    foreach path [find_timing_paths -path_delay min -slack_max $bound -group_path_count 1000000 \
            -endpoint_path_count 1] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}

# the start's endpoints under a wide bound, against which the ECO's are compared
set bound 40
if {$::env(BASE_HOLD) eq ""} {
    set file [open $::env(OUT) w]
    dict for {name slack} [hold_slacks $bound] {
        puts $file [format "%s %.3f" $name $slack]
    }
    close $file
    puts "hold list: the start's endpoints under $bound ps written"
    exit 0
}

# An endpoint under the margin counts as moved by the ECO if the ECO's edits reached it, or if its slack differs
# from the start's by more than 0.05 ps, which also takes in the neighbours' wires that the router drew again.
set base {}
set file [open $::env(BASE_HOLD)]
foreach line [split [string trim [read $file]] \n] {
    dict set base [lindex $line 0] [lindex $line 1]
}
close $file
set listed {}
set file [open $::env(ENDPOINTS)]
foreach name [split [string trim [read $file]] \n] {
    dict set listed $name 1
}
close $file

set file [open $::env(OUT) w]
set moved 0
set kept 0
set worst inf
dict for {name slack} [hold_slacks $margin] {
    if {[dict exists $listed $name] || ![dict exists $base $name] || abs([dict get $base $name] - $slack) > 0.05} {
        puts $file [format "%s %.2f" $name $slack]
        set worst [expr {min($worst, $slack)}]
        incr moved
    } else {
        incr kept
    }
}
close $file
set worst_text [expr {$moved ? [format "the worst at %.1f ps" $worst] : "none"}]
puts "hold list: $moved endpoints that the ECO moved under $margin ps ($worst_text), $kept under it as the start\
    left them"
