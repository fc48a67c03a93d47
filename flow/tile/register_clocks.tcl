source $::env(FLOW_DIR)/common.tcl

# clock arrival at every register of the tile, in the timer that sign-off uses, one corner a session
set corner $::env(CORNER)
set libraries [dict get {ss LIB_FILES ff FAST_LIB_FILES} $corner]
read_corner_libraries [list $corner $::env($libraries)]
read_def $::env(DEF)
link_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $::env(SPEF)

set added {}
if {[info exists ::env(ADDED)] && $::env(ADDED) ne ""} {
    set file [open $::env(ADDED)]
    foreach name [split [string trim [read $file]] \n] {
        dict set added [string map {\\ ""} $name] 1
    }
    close $file
}

set file [open $::env(REPORT) w]
puts $file [format "%-6s %-4s %-9s %6s %8s %8s %8s %8s" corner clock registers count min_ps max_ps mean_ps skew_ps]
foreach clock {gclk rclk} {
    set groups [dict create all {} new {}]
    foreach pin [all_registers -clock $clock -clock_pins] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            fail "no arrival of $clock at [get_full_name $pin]"
        }
        dict lappend groups all $late
        if {[dict exists $added [get_full_name [get_cells -of_objects $pin]]]} {
            dict lappend groups new $late
        }
    }
    dict for {group values} $groups {
        if {![llength $values]} continue
        set min [tcl::mathfunc::min {*}$values]
        set max [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $file [format "%-6s %-4s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $corner $clock $group [llength $values] \
            $min $max $mean [expr {$max - $min}]]
    }
}
close $file
