source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl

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

# Hold is repaired at global route on estimated wires, and the extracted routes read up to 20 ps worse at FF. This
# stage extracts the routed top, repairs what is left of hold with a small margin, and routes the new buffers.
set eco_hold_margin 5
set eco_rounds 2
set eco_buffers_max 3
set eco_setup_floor 40.0
set eco_hold_cell BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc extract {name} {
    global results_dir platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $results_dir/$name.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $results_dir/$name.spef
    }
}

proc hold_endpoints {margin} {
    set found {}
    foreach corner {ss ff} {
        foreach end [find_timing_paths -path_delay min -scenes $corner -slack_max $margin -group_path_count 100000 \
                -endpoint_path_count 1] {
            set pin [get_full_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
                dict set found $pin $slack
            }
        }
    }
    return $found
}

proc report_eco {name} {
    global results_dir
    set text ""
    foreach corner {ss ff} {
        foreach delay {max min} {
            with_output_to_variable part [list report_checks -path_delay $delay -scenes $corner -group_path_count 3 \
                -format end -digits 1]
            append text "$corner $delay" \n $part \n
        }
    }
    foreach delay {max min} {
        with_output_to_variable part [list report_tns -$delay -digits 1]
        append text $part \n
    }
    set file [open $results_dir/${name}_corners.rpt w]
    puts -nonewline $file $text
    close $file
}

extract 6_3_eco_before
report_eco 6_3_eco_before
set before [hold_endpoints 0]
puts "eco: [dict size $before] hold endpoints below 0 ps on the extracted routes"

for {set round 0} {$round < $eco_rounds} {incr round} {
    set misses [hold_endpoints $eco_hold_margin]
    if {![dict size $misses]} break
    puts "eco round $round: [dict size $misses] endpoints below $eco_hold_margin ps"

    # The fillers go while new cells are placed among the old ones, which stay where they are.
    remove_fillers
    set old_insts {}
    foreach inst [$block getInsts] {
        dict set old_insts [$inst getName] [$inst getLocation]
    }
    set old_nets {}
    foreach net [$block getNets] {
        dict set old_nets [$net getName] [llength [$net getITerms]]
    }
    global_route -start_incremental

    # Each endpoint gets delay buffers ahead of its pin, placed beside it, while setup at SS keeps its margin.
    set added 0
    set skipped {}
    for {set pass 0} {$pass < $eco_buffers_max} {incr pass} {
        set short [hold_endpoints $eco_hold_margin]
        if {![dict size $short]} break
        dict for {name slack} $short {
            set cut [string last / $name]
            if {$cut < 0 || [dict exists $skipped $name]} continue
            set pin [get_pins $name]
            set setup [find_timing_paths -to $pin -path_delay max -scenes ss]
            if {[llength $setup] && [get_property [lindex $setup 0] slack] < $eco_setup_floor} {
                dict set skipped $name $slack
                continue
            }
            set iterm [[$block findInst [string map {\\ ""} [string range $name 0 [expr {$cut - 1}]]]] \
                findITerm [string map {\\ ""} [string range $name [expr {$cut + 1}] end]]]
            set box [$iterm getBBox]
            set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
            insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name hold_eco$added \
                -net_name hold_eco$added -location $location
            incr added
        }
    }
    dict for {name slack} $skipped {
        puts [format "eco round %d: %s left at %.1f ps, its setup slack is below %.0f ps" $round $name $slack \
            $eco_setup_floor]
    }

    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $old_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
        if {[dict exists $old_insts [$inst getName]]} continue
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
    puts "eco round $round: [expr {[llength [$block getInsts]] - [dict size $old_insts]}] cells added, $rerouted nets to route"
    global_route -end_incremental -congestion_report_file $results_dir/6_3_eco_congestion.rpt
    detailed_route -output_drc $results_dir/6_3_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
    filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
    global_connect
    extract 6_3_eco
}

detailed_route -check_only -output_drc $results_dir/6_3_eco_drc.rpt
set file [open $results_dir/6_3_eco_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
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

set after [hold_endpoints 0]
puts "eco: [dict size $after] hold endpoints below 0 ps after the ECO"
report_eco 6_3_eco
save_stage 6_3_eco
