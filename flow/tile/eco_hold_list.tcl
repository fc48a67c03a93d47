source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

# The moved endpoints' hold at the fast corner in the timer that sign-off uses, since the router's own timer read
# a scan link after the ECO 21 ps better than sign-off did.
set margin $::env(HOLD_MARGIN)
read_corner_libraries [list ff $::env(FAST_LIB_FILES)]
read_def $results_dir/$::env(STAGE).def
link_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $results_dir/$::env(STAGE).spef

set file [open $results_dir/eco_endpoints.txt]
set names [split [string trim [read $file]] \n]
close $file
set file [open $results_dir/$::env(STAGE)_hold.txt w]
set count 0
set worst inf
foreach name $names {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        fail "no pin $name"
    }
    foreach path [find_timing_paths -to $pin -path_delay min] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < $margin} {
            puts $file [format "%s %.2f" $name $slack]
            incr count
        }
    }
}
close $file
puts [format "hold list: %d of %d moved endpoints under %s ps, the worst at %.1f ps" $count [llength $names] \
    $margin $worst]
