source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tile/settings.tcl
source $::env(FLOW_DIR)/tile/eco_procs.tcl

# the fast corner alone
read_corner_libraries [list ff $::env(FAST_LIB_FILES)]
read_db $results_dir/$::env(IN_STAGE).odb
link_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)

source $platform_dir/setRC.tcl
use_extraction_rules $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
source $results_dir/eco_state.tcl

set block [ord::get_db_block]
set eco_corners ff
set eco_hold_margin 10
set eco_buffers_max 4
set eco_hold_cell BUFx2_ASAP7_75t_R
set eco_hold_extra 4

# Each endpoint that sign-off's timer puts under the margin gets delay buffers ahead of its pin, placed beside it,
# until this timer has seen the slack rise by what that one asked for, and 4 ps more for the routes that follow.
proc hold_slack {pin} {
    set worst inf
    foreach path [find_timing_paths -to $pin -path_delay min] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

read_spef $results_dir/$::env(IN_STAGE).spef
set file [open $results_dir/$::env(IN_STAGE)_hold.txt]
set misses [split [string trim [read $file]] \n]
close $file
set routed [net_pins]
global_route -start_incremental
set buffers 0
set prefix eco_$::env(OUT_STAGE)
foreach line $misses {
    if {$line eq ""} continue
    lassign $line name slack
    set pin [get_pins [sta_name $name]]
    set needed [expr {$eco_hold_margin + $eco_hold_extra - $slack}]
    set start [hold_slack $pin]
    set iterm [[$block findInst [string map {\\ ""} [file dirname $name]]] findITerm [file tail $name]]
    lassign [$iterm getAvgXY] ok x y
    set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    for {set count 0} {$count < $eco_buffers_max && [hold_slack $pin] - $start < $needed} {incr count} {
        insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name ${prefix}_$buffers \
            -net_name ${prefix}_net_$buffers -location $location
        incr buffers
    }
    if {[hold_slack $pin] - $start < $needed} {
        fail [format "%s gains %.1f ps of hold from %d buffers, short of %.1f ps" $name \
            [expr {[hold_slack $pin] - $start}] $eco_buffers_max $needed]
    }
}
puts "eco: [llength $misses] moved endpoints under $eco_hold_margin ps in sign-off's timer, $buffers delay buffers"
legalize
set rerouted [expr {$rerouted + [route_changed $routed]}]
if {[drc_count $results_dir/6_3_eco_drc.rpt]} {
    write_db $results_dir/6_3_eco_drc.odb
    fail "[drc_count $results_dir/6_3_eco_drc.rpt] routing violations after the hold buffers, see 6_3_eco_drc.rpt"
}

# the routed stage with its parasitics for the next list, and the count of rerouted nets carried on
save_stage $::env(OUT_STAGE)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/$::env(OUT_STAGE).spef
set file [open $results_dir/eco_state.tcl a]
puts $file [list set rerouted $rerouted]
close $file
