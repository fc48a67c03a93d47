source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl

# One corner alone, in the timer that sign-off uses, since the router's own timer read the clock trunk's long wires
# some 10% faster and the bus inputs' hold 13 ps better than sign-off did. The port budgets then count from the
# register nearest the mean arrival of this corner, and the SRAM's derates are this corner's.
set corner $::env(CORNER)
set ::SIGNOFF_ROLE [dict get {ss slow ff fast} $corner]
set libraries [dict get {ss LIB_FILES ff FAST_LIB_FILES} $corner]
set tile_library [dict get {ss TILE_LIB ff TILE_FAST_LIB} $corner]
read_corner_libraries [list $corner [concat $::env($libraries) $::env($tile_library)]] $::env(TILE_LEF)
read_def $results_dir/6_2_route.def
link_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $results_dir/6_2_route.spef

# hold endpoints below the ECO's margins, with their slack and margin in ps
set file [open $results_dir/6_3_hold_$corner.txt w]
set count 0
foreach end [find_timing_paths -path_delay min -slack_max [expr {max($eco_hold_margin, $eco_port_margin)}] \
        -group_path_count 100000 -endpoint_path_count 1] {
    set margin [expr {[[get_property $end startpoint] is_top_level_port] ? $eco_port_margin : $eco_hold_margin}]
    set slack [get_property $end slack]
    if {$slack < $margin} {
        puts $file [format "%s %.2f %.0f" [get_full_name [get_property $end endpoint]] $slack $margin]
        incr count
    }
}
close $file
puts "hold list $corner: $count endpoints below their margin"

# pins over the ECO's slew limit, the test controls' nets among them
# The list's first line gives that limit to the ECO. Sign-off's own extraction read two pins at 325 and 331 ps
# that this timer put under 300 ps (run B12).
set slew_limit $eco_slew_limit
set_max_transition $slew_limit [current_design]
set file [open $results_dir/6_3_slew_$corner.txt w]
puts $file "limit $slew_limit"
set count 0
foreach {pin slack} [slew_violators] {
    puts $file "$pin $slack"
    incr count
}
close $file
puts "slew list $corner: $count pins over their limit"
