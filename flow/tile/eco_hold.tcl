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
set eco_rounds 3

for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {[drc_count $results_dir/6_3_eco_drc.rpt]} {
        write_db $results_dir/6_3_eco_drc.odb
        fail "[drc_count $results_dir/6_3_eco_drc.rpt] routing violations after the ECO's round $round, see\
            6_3_eco_drc.rpt"
    }
    extract_routes
    lassign [worst_of $endpoints min] hold hold_at
    puts [format "eco: round %d, moved endpoints' worst hold %.1f ps at %s" $round $hold $hold_at]
    if {$hold >= $eco_hold_margin || $round == $eco_rounds} break
    set routed [net_pins]
    global_route -start_incremental
    repair_moved_hold $endpoints $eco_hold_margin
    set rerouted [expr {$rerouted + [route_changed $routed]}]
}
if {$hold < $eco_hold_margin} {
    write_db $results_dir/6_3_eco_failed.odb
    fail [format "the moved endpoints' hold is %.1f ps at %s, under the margin of %d ps" $hold $hold_at \
        $eco_hold_margin]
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
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    set name [$inst getName]
    if {![dict exists $start_insts $name]} {
        incr added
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
set file [open $results_dir/eco_removed.txt w]
puts $file [join [concat $removed $dropped] \n]
close $file
set file [open $results_dir/eco_clock_buffers.txt w]
puts $file [join $clock_buffers \n]
close $file
puts "eco: $added cells added, [llength $removed] removed, $resized resized, $moved moved, $rerouted nets rerouted"
save_stage 6_2_route
