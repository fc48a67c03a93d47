source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

read_corner_libraries [list ss $::env(LIB_FILES) ff $::env(FAST_LIB_FILES)]
read_db $::env(BASE_DB)
link_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
use_extraction_rules $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

source $::env(FLOW_DIR)/tile/eco_procs.tcl
set eco_corners ss

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_chain_max 290
set eco_cluster_max 20
set eco_enable_cell BUFx4_ASAP7_75t_R
set eco_rounds 3
set eco_density 0.75
set eco_setup_margin 30

proc iterm_of {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$inst_name has no pin $pin"
    }
    return $iterm
}

proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    return $net
}

# the start, as release 1.2 left it
set start_insts {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [location $inst]]
}
set start_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_nets [$net getName] [pin_names $net]
}
set fillers {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[location $inst] [$inst getOrient]]
    }
}
puts "eco: [dict size $start_insts] cells, [llength $fillers] fillers, [dict size $start_nets] nets at the start"

# The start cells that were free to move are locked for the whole stage, so that no repair or legalization moves
# them, and set free again at its end; fixed ones, such as the taps, keep their own status.
set held {}
foreach inst [$block getInsts] {
    if {![is_filler $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held [$inst getName]
    }
}

source $::env(EDITS)
remove_fillers
global_route -start_incremental

# new nets, cells and registers
foreach name $eco_nets {
    odb::dbNet_create $block $name
}
foreach item $eco_pin_nets {
    lassign $item inst pin name
    [iterm_of $inst $pin] connect [net_named $name]
}
foreach item $eco_cells {
    lassign $item name master
    odb::dbInst_create $block [[ord::get_db] findMaster $master] $name
}
set new_flops {}
foreach item $eco_flops {
    lassign $item name master clock
    odb::dbInst_create $block [[ord::get_db] findMaster $master] $name
    dict set new_flops $name $clock
}
foreach item $eco_connections {
    lassign $item inst pin name
    [iterm_of $inst $pin] connect [net_named $name]
}

# changed registers take their new cones, and what fed only the old ones goes
set swept_from {}
foreach item $eco_retargeted {
    lassign $item inst pin name
    set iterm [iterm_of $inst $pin]
    lappend swept_from [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [net_named $name]
}
set removed {}
while {[llength $swept_from]} {
    set net [$block findNet [lindex $swept_from 0]]
    set swept_from [lrange $swept_from 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "NULL" || [is_register $driver]} continue
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend swept_from [[$iterm getNet] getName]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $eco_cells] cone cells and [dict size $new_flops] registers added, [llength $removed] dead cells swept"

# read again, since the constraints name the synchronizers' first stages by pattern
read_constraints $::env(SDC)

# first places: each new cell at the middle of the placed cells it joins, repeated so that the places spread
# along chains of new cells; nets of many pins, such as the reset's, pull nothing
set new_insts [concat [lmap item $eco_cells { $block findInst [lindex $item 0] }] \
    [lmap name [dict keys $new_flops] { $block findInst $name }]]
set placed {}
for {set round 0} {$round < 14} {incr round} {
    # the last rounds let nets of many pins pull too, for cells that join nothing else
    set fanout_limit [expr {$round < 12 ? 24 : 1000000}]
    foreach inst $new_insts {
        if {$round >= 12 && [dict exists $placed [$inst getName]]} continue
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $fanout_limit} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $start_insts [$neighbour getName]] || [dict exists $placed [$neighbour getName]]} {
                    lassign [location $neighbour] x y
                    set xs [expr {$xs + $x}]
                    set ys [expr {$ys + $y}]
                    incr count
                }
            }
        }
        if {$count} {
            $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $new_insts {
    if {![dict exists $placed [$inst getName]]} {
        fail "new cell [$inst getName] ([[$inst getMaster] getName]) joins no placed cell"
    }
}

# spread
# Placed at the middle of their neighbours, the new cells would crowd the ring node's rows past what the router
# can wire. Each goes to the nearest bin whose cells, old and new, stay under the density limit.
set bin_size [expr {4 * 1.08 * $dbu}]
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $bin_size))}]
set rows [expr {int(ceil(double([$core dy]) / $bin_size))}]
set room {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        dict set room "$column $row" [expr {$eco_density * $bin_size * $bin_size}]
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} continue
    set box [$inst getBBox]
    set column [expr {int(([$box xMin] - [$core xMin]) / $bin_size)}]
    set row [expr {int(([$box yMin] - [$core yMin]) / $bin_size)}]
    if {[dict exists $room "$column $row"]} {
        dict set room "$column $row" [expr {[dict get $room "$column $row"] - double([$box dx]) * [$box dy]}]
    }
}
foreach inst $new_insts {
    lassign [location $inst] x y
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set home_column [expr {($x - [$core xMin]) / $bin_size}]
    set home_row [expr {($y - [$core yMin]) / $bin_size}]
    set best ""
    dict for {bin free} $room {
        if {$free < $area} continue
        lassign $bin column row
        set distance [expr {hypot($column + 0.5 - $home_column, $row + 0.5 - $home_row)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $bin
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "no room for [$inst getName] under a density of $eco_density"
    }
    dict set room $best [expr {[dict get $room $best] - $area}]
    lassign $best column row
    set left [expr {[$core xMin] + $column * $bin_size}]
    set bottom [expr {[$core yMin] + $row * $bin_size}]
    set x [expr {round(min(max($x, $left), $left + $bin_size - [$master getWidth]))}]
    set y [expr {round(min(max($y, $bottom), $bottom + $bin_size - [$master getHeight]))}]
    $inst setLocation $x $y
}

# clocks
# Each new register hangs on a new leaf buffer whose input joins the net ahead of the nearest free-running leaf of
# its own clock. The gated leaves stay as they are, since a register there would count only while its gate is
# open, and no existing leaf takes a load.
proc free_running_leaves {port} {
    set block [ord::get_db_block]
    set leaves {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$registers && $driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
            lappend leaves $driver
        }
    }
    return $leaves
}

proc split_cluster {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_cluster [lrange $sorted $half end] $limit]]
}

set clock_buffers {}
set clusters {}
set moved_clock_nets {}
foreach clock {gclk rclk} {
    set leaves [free_running_leaves $clock]
    if {![llength $leaves]} {
        fail "no free-running leaf buffer of $clock"
    }
    set items {}
    dict for {name flop_clock} $new_flops {
        if {$flop_clock ne $clock} continue
        set inst [$block findInst $name]
        lappend items [list $inst {*}[location $inst]]
    }
    set index 0
    foreach cluster [split_cluster $items $eco_cluster_max] {
        set cx [expr {round([tcl::mathop::+ {*}[lmap item $cluster { lindex $item 1 }]] / double([llength $cluster]))}]
        set cy [expr {round([tcl::mathop::+ {*}[lmap item $cluster { lindex $item 2 }]] / double([llength $cluster]))}]
        set nearest ""
        foreach leaf $leaves {
            lassign [location $leaf] x y
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $leaf
                set best $distance
            }
        }
        set parent [[$nearest findITerm A] getNet]
        set buffer [odb::dbInst_create $block [$nearest getMaster] eco_clkbuf_${clock}_$index]
        set net [odb::dbNet_create $block eco_clknet_${clock}_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        foreach item $cluster {
            [[lindex $item 0] findITerm CLK] connect $net
        }
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        lappend new_insts $buffer
        lappend clock_buffers [list [$buffer getName] [$nearest getName] [llength $cluster]]
        lappend clusters [list $cx $cy [lmap item $cluster { lindex $item 0 }]]
        dict set moved_clock_nets [$parent getName] 1
        puts [format "eco: %s drives %d registers from the net ahead of %s, %.1f um away" [$buffer getName] \
            [llength $cluster] [$nearest getName] [expr {$best / double($dbu)}]]
        incr index
    }
}

# scan
# Each new register goes into a chain of its own clock, ahead of the nearest register there, in chains that stay
# under the limit, so that no chain comes to end on it.
set chains {}
set chain_clock {}
set file [open $::env(BASE_CHAINS)]
foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
        set current $index
        dict set chain_clock $index $clock
        dict set chains $index {}
        continue
    }
    dict lappend chains $current [string map {\\ ""} $line]
}
close $file
set member {}
dict for {index names} $chains {
    foreach name $names {
        dict set member $name $index
    }
}
set positions {}
dict for {name index} $member {
    dict set positions $name [location [$block findInst $name]]
}
dict for {name clock} $new_flops {
    set flop [$block findInst $name]
    lassign [location $flop] fx fy
    set nearest ""
    dict for {other index} $member {
        if {[dict get $chain_clock $index] ne $clock || [llength [dict get $chains $index]] >= $eco_chain_max} continue
        lassign [dict get $positions $other] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $other
            set best $distance
        }
    }
    if {$nearest eq ""} {
        fail "no chain of $clock has room for $name"
    }
    set after [$block findInst $nearest]
    set scan_in [$after findITerm SI]
    set link [$scan_in getNet]
    $scan_in disconnect
    [$flop findITerm SI] connect $link
    $scan_in connect [[$flop findITerm QN] getNet]
    set index [dict get $member $nearest]
    set names [dict get $chains $index]
    set plain [string map {\\ ""} $name]
    dict set chains $index [linsert $names [lsearch -exact $names $nearest] $plain]
    dict set member $plain $index
    dict set positions $plain [list $fx $fy]
}
set file [open $results_dir/scan_chains.txt w]
dict for {index names} $chains {
    puts $file "chain $index [dict get $chain_clock $index] [llength $names]"
    foreach name $names {
        puts $file [string map {[ \\[ ] \\]} $name]
    }
}
close $file
# Each cluster of new registers takes scan enable from a buffer of its own, fed from the enable net of the nearest
# start register, which takes one load; a start net of the enable tree that took the registers themselves grew past
# its slew limit.
set enable_loads {}
set index 0
foreach cluster $clusters {
    lassign $cluster cx cy flops
    set nearest ""
    dict for {other place} $positions {
        set inst [$block findInst $other]
        if {$inst eq "NULL" || ![dict exists $start_insts [$inst getName]]} continue
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || [dict exists $enable_loads [$net getName]]} continue
        lassign $place x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $net
            set best $distance
        }
    }
    if {$nearest eq ""} {
        fail "no scan enable net for a cluster of new registers"
    }
    dict set enable_loads [$nearest getName] 1
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_enable_cell] eco_scan_en_$index]
    set net [odb::dbNet_create $block eco_scan_en_net_$index]
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $net
    foreach flop $flops {
        [$flop findITerm SE] connect $net
    }
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    incr index
}

set lengths {}
dict for {index names} $chains {
    dict lappend lengths [dict get $chain_clock $index] [llength $names]
}
dict for {clock counts} $lengths {
    puts "eco: $clock chains of [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] registers"
}
global_connect

# legal places for the new cells, every start cell held where it is
# new and changed nets are repaired alone
estimate_parasitics -placement
hold_all_but [dict keys [changed_nets]]
repair_design_all_ports
repair_timing -setup -setup_margin $eco_setup_margin
release_all
legalize

# Endpoints whose clock or data the ECO moved: the new and changed registers, each register after a new one in
# its chain, every register under a leaf whose net ahead took a new buffer, the loads of every changed net, and the
# endpoints downstream of a start net that lost a pin, whose arrival can come earlier.
proc moved_endpoints {} {
    set block [ord::get_db_block]
    set endpoints {}
    foreach net [dict values [changed_nets]] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst] && [[$iterm getMTerm] getName] ne "CLK"} {
                dict set endpoints "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]" 1
            }
        }
        set name [$net getName]
        if {![dict exists $::start_nets $name]} continue
        set now [pin_names $net]
        if {![llength [lmap pin [dict get $::start_nets $name] { if {$pin in $now} continue; set pin }]]} continue
        foreach pin [get_pins -quiet -of_objects [get_nets [sta_name $name]] \
                -filter "direction == output"] {
            foreach end [get_fanout -from $pin -endpoints_only -flat] {
                if {[get_property $end direction] eq "input" && ![get_property $end is_port]} {
                    dict set endpoints [get_full_name $end] 1
                }
            }
        }
    }
    set queue [lmap name [dict keys $::moved_clock_nets] { $block findNet $name }]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match ICG* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
            if {![is_register $inst]} continue
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [[$pin getMTerm] getName] ni {CLK}} {
                    dict set endpoints "[string map {\\ ""} [$inst getName]]/[[$pin getMTerm] getName]" 1
                }
            }
        }
    }
    return [dict keys $endpoints]
}

set endpoints [moved_endpoints]
puts "eco: [llength $endpoints] endpoints whose clock or data moved"
set file [open $results_dir/eco_endpoints.txt w]
puts $file [join [lsort $endpoints] \n]
close $file

# routes
set rerouted [route_changed $start_nets]
for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {[drc_count $results_dir/6_3_eco_drc.rpt]} {
        write_db $results_dir/6_3_eco_drc.odb
        fail "[drc_count $results_dir/6_3_eco_drc.rpt] routing violations after the ECO's round $round, see\
            6_3_eco_drc.rpt"
    }
    extract_routes
    lassign [worst_of $endpoints max] setup setup_at
    puts [format "eco: round %d, moved endpoints' worst setup %.1f ps at %s" $round $setup $setup_at]
    if {$setup >= 0 || $round == $eco_rounds} break
    set routed [net_pins]
    global_route -start_incremental
    hold_all_but [dict keys [changed_nets]]
    repair_timing -setup -setup_margin $eco_setup_margin
    release_all
    legalize
    set rerouted [expr {$rerouted + [route_changed $routed]}]
}
if {$setup < 0} {
    write_db $results_dir/6_3_eco_failed.odb
    fail [format "the moved endpoints' setup is %.1f ps at %s" $setup $setup_at]
}

# Hold is repaired at the fast corner in a session of its own, since with both corners loaded the fast corner's
# registers are timed with a slower clock to output, which hides hold misses.
set file [open $results_dir/eco_state.tcl w]
foreach name {start_insts start_nets fillers held removed rerouted clock_buffers endpoints} {
    puts $file [list set $name [set $name]]
}
close $file
save_stage 6_3_eco
