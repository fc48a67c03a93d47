source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tile/settings.tcl
source $::env(FLOW_DIR)/tile/eco_procs.tcl

# the fast corner alone
read_corner_libraries [list ff $::env(FAST_LIB_FILES)]
read_db $results_dir/6_3_eco.odb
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

# Each endpoint that sign-off's timer puts under the margin gets delay buffers ahead of its pin, placed beside it,
# until this timer has seen the slack rise by what that one asked for, and 2 ps more.
proc hold_slack {pin} {
    set worst inf
    foreach path [find_timing_paths -to $pin -path_delay min] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

read_spef $results_dir/6_3_eco.spef
set file [open $results_dir/6_3_eco_hold.txt]
set misses [split [string trim [read $file]] \n]
close $file
set routed [net_pins]
global_route -start_incremental
set buffers 0
foreach line $misses {
    if {$line eq ""} continue
    lassign $line name slack
    set pin [get_pins [sta_name $name]]
    set needed [expr {$eco_hold_margin + 2 - $slack}]
    set start [hold_slack $pin]
    set iterm [[$block findInst [string map {\\ ""} [file dirname $name]]] findITerm [file tail $name]]
    lassign [$iterm getAvgXY] ok x y
    set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    for {set count 0} {$count < $eco_buffers_max && [hold_slack $pin] - $start < $needed} {incr count} {
        insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name eco_hold$buffers \
            -net_name eco_hold$buffers -location $location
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

check_routes $results_dir/6_3_eco_drc.rpt
set violations [drc_count $results_dir/6_3_eco_drc.rpt]
if {$violations} {
    write_db $results_dir/6_3_eco_drc.odb
    fail "$violations routing violations after the ECO, see 6_3_eco_drc.rpt"
}

# fill
# The start's fillers stay wherever no new cell took their sites, and the gaps left get fillers of their own.
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach item $fillers {
    lassign $item name master x y orient
    set master [[ord::get_db] findMaster $master]
    set right [expr {$x + [$master getWidth]}]
    set clash 0
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            lassign $span left end
            if {$left < $right && $x < $end} {
                set clash 1
                break
            }
        }
    }
    if {$clash} {
        lappend dropped $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ECO_FILLER_ [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_legal_placement
check_supplies
set faults [wiring_faults]
if {$faults} {
    fail "$faults wiring faults"
}

foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}

# size of the ECO
set added 0
set resized 0
set moved 0
set added_names {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    set name [$inst getName]
    if {![dict exists $start_insts $name]} {
        incr added
        lappend added_names $name
        continue
    }
    lassign [dict get $start_insts $name] master place
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$place ne [location $inst]} {
        incr moved
    }
}
set file [open $results_dir/eco_size.txt w]
puts $file "cells_added $added"
puts $file "cells_removed [llength $removed]"
puts $file "cells_resized $resized"
puts $file "cells_moved $moved"
puts $file "nets_rerouted $rerouted"
puts $file "fillers_removed [llength $dropped]"
puts $file "fillers_added [expr {[llength [lsearch -all -glob [lmap i [$block getInsts] { $i getName }] ECO_FILLER_*]]}]"
puts $file "clock_buffers [llength $clock_buffers]"
close $file
set file [open $results_dir/eco_added.txt w]
puts $file [join $added_names \n]
close $file
set file [open $results_dir/eco_removed.txt w]
puts $file [join [concat $removed $dropped] \n]
close $file
set file [open $results_dir/eco_clock_buffers.txt w]
puts $file [join $clock_buffers \n]
close $file
puts "eco: $added cells added, [llength $removed] removed, $resized resized, $moved moved, $rerouted nets rerouted"
save_stage 6_2_route
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_2_route.spef
