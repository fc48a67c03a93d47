source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tile/settings.tcl
source $::env(FLOW_DIR)/tile/eco_procs.tcl

read_libraries
read_db $results_dir/$::env(IN_STAGE).odb
source $results_dir/eco_state.tcl
set block [ord::get_db_block]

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
