source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/spares.tcl

proc drc_count {report} {
    set file [open $report]
    set count [regexp -all {violation type} [read $file]]
    close $file
    return $count
}

read_corner_libraries [list ss [concat $::env(LIB_FILES) $::env(TILE_LIB)] \
    ff [concat $::env(FAST_LIB_FILES) $::env(TILE_FAST_LIB)]] $::env(TILE_LEF)
open_stage 6_2_route
link_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)

source $platform_dir/setRC.tcl
use_extraction_rules $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# Hold is repaired at global route on estimated wires. This stage takes the endpoints that the extracted routes
# leave under the margin, and the pins over their slew limit, which hold_list.tcl finds one corner at a time in
# sign-off's timer. Hold endpoints get delay buffers ahead of them, and the nets of the slew misses are repaired
# alone. In this session both corners are loaded, so the port budgets count from another register than in the
# lists, and each endpoint is judged by the slack that its buffers add.
set eco_buffers_max 3
set eco_setup_floor 40.0
set eco_hold_cell BUFx2_ASAP7_75t_R
# The repairs must fit in the routed top. An ECO of 561 cells and 1,225 nets routed clean on run B27's 73.44 um
# top after a full route again from the guides, so the ECO stops before routing when it would exceed that.
set eco_cells_max 600
set eco_nets_max 1300
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach corner {ss ff} {
    read_spef -corner $corner $results_dir/6_2_route.spef
}

proc worst_hold {pin} {
    set worst ""
    foreach corner {ss ff} {
        foreach end [find_timing_paths -to $pin -path_delay min -scenes $corner] {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# threshold flavours of a cell, slowest first
# A cell and its flavours share their layout and pins, so a swap leaves every wire in place.
set flavours {R L SL}
proc footprint {master} {
    regsub {_(R|L|SL)$} $master {} base
    return $base
}
proc swap_flavour {cell step} {
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_)(R|L|SL)$} $master -> base flavour] || ![string match *_ASAP7_75t_* $master]} {
        return 0
    }
    set index [expr {[lsearch $::flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $::flavours]} {
        return 0
    }
    set target [get_lib_cells -quiet */$base[lindex $::flavours $index]]
    if {$target eq "" || [catch {replace_cell $cell [lindex $target 0]}]} {
        return 0
    }
    return 1
}
# the next larger drive of a cell in its own flavour, or nothing
proc larger_drive {cell} {
    set master [get_property $cell ref_name]
    if {![regexp {^(.+?)x[0-9p]+f?(_ASAP7_75t_(R|L|SL))$} $master -> family suffix]} {
        return ""
    }
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    set best ""
    foreach candidate [get_lib_cells -quiet */${family}x*$suffix] {
        set name [get_property $candidate name]
        if {![regexp "^${family}x\[0-9p\]+f?$suffix\$" $name] || [get_property $candidate dont_use]} continue
        set size [get_property $candidate area]
        if {$size > $area && ($best eq "" || $size < [get_property $best area])} {
            set best $candidate
        }
    }
    return $best
}
proc net_slew {net} {
    set worst 0
    foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
proc worst_setup_through {pin} {
    set paths [find_timing_paths -through $pin -path_delay max -scenes ss]
    if {![llength $paths]} {
        return inf
    }
    return [get_property [lindex $paths 0] slack]
}

# the combinational cells on an endpoint's worst hold path, nearest the endpoint first, with their output pins
proc hold_path_cells {pin} {
    set worst ""
    foreach corner {ss ff} {
        foreach end [find_timing_paths -to $pin -path_delay min -scenes $corner] {
            if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
                set worst $end
            }
        }
    }
    set cells {}
    if {$worst eq ""} {
        return $cells
    }
    foreach point [get_property $worst points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin direction] ne "output" || [get_property $point_pin is_port]} continue
        set cell [get_cells -of_objects $point_pin]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} continue
        set cells [linsert $cells 0 [list $cell $point_pin]]
    }
    return $cells
}

# endpoints and the slack that each needs
set needed {}
foreach corner {ss ff} {
    set file [open $results_dir/6_3_hold_$corner.txt]
    foreach line [split [string trim [read $file]] \n] {
        if {$line eq ""} continue
        lassign $line name slack margin
        set gain [expr {$margin - $slack}]
        if {![dict exists $needed $name] || $gain > [dict get $needed $name]} {
            dict set needed $name $gain
        }
    }
    close $file
}
puts "eco: [dict size $needed] hold endpoints below their margin at SS or FF"

# nets of the pins over their slew limit
set slew_nets {}
foreach corner {ss ff} {
    set file [open $results_dir/6_3_slew_$corner.txt]
    foreach line [split [string trim [read $file]] \n] {
        if {$line eq ""} continue
        if {[lindex $line 0] eq "limit"} {
            set slew_limit [lindex $line 1]
            continue
        }
        dict set slew_nets [nets_of [list [lindex $line 0]]] 1
    }
    close $file
}
puts "eco: [dict size $slew_nets] nets over a slew limit at SS or FF"

if {[dict size $needed] || [dict size $slew_nets]} {
    # The fillers go while new cells are placed among the old ones, which stay where they are.
    remove_fillers
    set old_insts {}
    foreach inst [$block getInsts] {
        dict set old_insts [$inst getName] [[$inst getMaster] getName]
    }
    set old_nets {}
    foreach net [$block getNets] {
        dict set old_nets [$net getName] [llength [$net getITerms]]
    }
    global_route -start_incremental

    # Slew is repaired first by swapping each listed net's driver to the fastest flavour, which needs no new
    # routes. The test controls are freed from case analysis here, since their nets are timed only then.
    set swapped 0
    if {[dict size $slew_nets]} {
        unset_case_analysis [get_ports {scan_en test_mode}]
        set_max_transition $slew_limit [current_design]
        foreach net [dict keys $slew_nets] {
            foreach driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} continue
                while {[swap_flavour $cell 1]} {
                    incr swapped
                }
            }
        }
        set slew_nets {}
        foreach net [nets_of [dict keys [slew_violators]]] {
            dict set slew_nets $net 1
        }
    }
    puts "eco: $swapped flavour swaps for slew, [dict size $slew_nets] nets still over $slew_limit ps"

    # Then the drivers still short grow to larger drives of their flavour, which reroutes their nets but adds no
    # cell, as long as setup keeps its floor.
    set grown 0
    foreach net [dict keys $slew_nets] {
        foreach driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            while {[net_slew $net] > $slew_limit} {
                set original [get_property $cell ref_name]
                set larger [larger_drive $cell]
                if {$larger eq "" || [catch {replace_cell $cell $larger}]} break
                if {[worst_setup_through $driver] < $eco_setup_floor} {
                    replace_cell $cell [lindex [get_lib_cells */$original] 0]
                    break
                }
                incr grown
            }
        }
        if {[net_slew $net] <= $slew_limit} {
            dict unset slew_nets $net
        }
    }
    puts "eco: $grown drives raised for slew, [dict size $slew_nets] nets still over $slew_limit ps"

    # Each endpoint first gets the cells of its worst hold path swapped to slower flavours, nearest the endpoint
    # first, and then delay buffers ahead of its pin, placed beside it, while setup at SS keeps its floor.
    set added 0
    set slowed 0
    dict for {name gain} $needed {
        set cut [string last / $name]
        if {$cut < 0} {
            puts "eco: $name is a port and is left"
            continue
        }
        set pin [get_pins $name]
        set start [worst_hold $pin]
        foreach item [hold_path_cells $pin] {
            lassign $item cell output
            while {[worst_hold $pin] - $start < $gain && [swap_flavour $cell -1]} {
                if {[worst_setup_through $output] < $eco_setup_floor ||
                    [get_property $output slew_max] > $slew_limit} {
                    swap_flavour $cell 1
                    break
                }
                incr slowed
            }
        }
        set iterm [[$block findInst [string map {\\ ""} [string range $name 0 [expr {$cut - 1}]]]] \
            findITerm [string map {\\ ""} [string range $name [expr {$cut + 1}] end]]]
        set box [$iterm getBBox]
        set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        for {set count 0} {$count < $eco_buffers_max} {incr count} {
            if {[worst_hold $pin] - $start >= $gain} break
            set setup [find_timing_paths -to $pin -path_delay max -scenes ss]
            if {[llength $setup] && [get_property [lindex $setup 0] slack] < $eco_setup_floor} {
                puts [format "eco: %s stops short, its setup slack is below %.0f ps" $name $eco_setup_floor]
                break
            }
            insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name hold_eco$added \
                -net_name hold_eco$added -location $location
            incr added
        }
    }

    # The nets still over the slew limit are repaired alone, every other net being held.
    if {[dict size $slew_nets]} {
        set_dont_touch [get_nets *]
        unset_dont_touch [get_nets [dict keys $slew_nets]]
        repair_design_all_ports
        unset_dont_touch [get_nets *]
        hold_spares
    }

    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $old_insts [$inst getName]] && [footprint [dict get $old_insts [$inst getName]]] eq
                [footprint [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # A net whose pins changed loses its wires, and the router draws it again. Every net of a new buffer counts,
    # since the net ahead of it keeps its pin count.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $old_insts $name] && [footprint [dict get $old_insts $name]] eq
            [footprint [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial]} continue
        if {![dict exists $old_nets $name] || [dict get $old_nets $name] != [llength [$net getITerms]]
                || [dict exists $touched $name]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr rerouted
        }
    }
    set cells [expr {[llength [$block getInsts]] - [dict size $old_insts]}]
    puts "eco: $slowed flavour swaps and $added buffers for hold, $cells cells in all, $rerouted nets to route"
    if {$cells > $eco_cells_max || $rerouted > $eco_nets_max} {
        fail "the ECO adds $cells cells and reroutes $rerouted nets, over its ceiling of $eco_cells_max and\
            $eco_nets_max: the repairs belong ahead of detailed routing"
    }
    global_route -end_incremental -congestion_report_file $results_dir/6_3_eco_congestion.rpt
    detailed_route -output_drc $results_dir/6_3_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
    # In a 73.44 um spine the incremental route stopped between 17 and 755 violations beside the SRAM pins of
    # triangle queue 0, call after call, while the routing stage had closed the whole top from its guides (run
    # B18). So the wires go, and the top is routed again from its guides with further calls, as in that stage.
    if {[drc_count $results_dir/6_3_eco_drc.rpt]} {
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco: [drc_count $results_dir/6_3_eco_drc.rpt] violations left, every net routed again from its guides"
        detailed_route -output_drc $results_dir/6_3_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
    }
    for {set seed 1} {$seed <= $route_restarts && [drc_count $results_dir/6_3_eco_drc.rpt]} {incr seed} {
        detailed_route -output_drc $results_dir/6_3_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
            -or_seed $seed
    }
    filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
    global_connect
}

check_routes $results_dir/6_3_eco_drc.rpt
set violations [drc_count $results_dir/6_3_eco_drc.rpt]
if {$violations} {
    write_db $results_dir/6_3_eco_drc.odb
    fail "$violations routing violations after the ECO, see 6_3_eco_drc.rpt"
}
check_legal_placement
check_supplies
set faults [wiring_faults]
if {$faults} {
    fail "$faults wiring faults"
}
save_stage 6_3_eco
