proc pin_names {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

# a database name as the timer's queries take it
proc sta_name {name} {
    string map {[ \\[ ] \\]} [string map {\\ ""} $name]
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

proc is_filler {inst} {
    string match FILLER* [[$inst getMaster] getName]
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] || [string match ICG* [$master getName]]}
}

# repairs change only new cells and the nets they are given
proc hold_all_but {nets} {
    set_dont_touch [get_nets *]
    unset_dont_touch [get_nets [lmap name $nets { sta_name $name }]]
    set_dont_touch [get_cells *]
    set new {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::start_insts [$inst getName]] && ![is_filler $inst]} {
            lappend new [sta_name [$inst getName]]
        }
    }
    unset_dont_touch [get_cells $new]
}
proc release_all {} {
    unset_dont_touch [get_nets *]
    unset_dont_touch [get_cells *]
}

proc legalize {} {
    detailed_placement
}

# nets that the ECO changed: the new ones, those whose pins changed, and the start nets they reach
proc changed_nets {} {
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne [pin_names $net]} {
            dict set changed $name $net
        }
    }
    return $changed
}

# Hold of those endpoints is repaired to the tile's margin, with every other net held, so that no endpoint
# outside the list takes a buffer.
proc repair_moved_hold {endpoints margin} {
    set nets {}
    foreach name $endpoints {
        set pin [get_pins -quiet [sta_name $name]]
        if {$pin eq ""} continue
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    hold_all_but [dict keys $nets]
    repair_timing -hold -hold_margin $margin
    release_all
    legalize
}

proc worst_of {endpoints delay} {
    set pins [get_pins -quiet [lmap end $endpoints { sta_name $end }]]
    if {[llength $pins] != [llength $endpoints]} {
        fail "[expr {[llength $endpoints] - [llength $pins]}] of the moved endpoints are not found by the timer"
    }
    set worst inf
    set name ""
    foreach corner $::eco_corners {
        with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner -to $pins \
            -group_path_count 1 -format end -digits 2]
        foreach line [split $text \n] {
            if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
                if {$slack < $worst} {
                    set worst $slack
                    set name "$pin ($corner)"
                }
            }
        }
    }
    if {$name eq ""} {
        fail "no $delay path to the moved endpoints was reported"
    }
    return [list $worst $name]
}

# the timer sees extracted wires only through a parasitics file
proc extract_routes {} {
    global platform_dir results_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $results_dir/6_3_eco.spef
    read_spef $results_dir/6_3_eco.spef
}

# A net whose pins changed loses its wires, and the router draws it again from the incremental global route.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [pin_names $net]
        }
    }
    return $pins
}
proc route_changed {reference} {
    global results_dir
    set rerouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $reference $name] && [dict get $reference $name] eq [pin_names $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    global_route -end_incremental -congestion_report_file $results_dir/6_3_eco_congestion.rpt
    detailed_route -output_drc $results_dir/6_3_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5
    return $rerouted
}
proc drc_count {report} {
    set file [open $report]
    set count [regexp -all {violation type} [read $file]]
    close $file
    return $count
}

