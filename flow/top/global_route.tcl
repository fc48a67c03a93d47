source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/top/clock.tcl

read_corner_libraries [list ss [concat $::env(LIB_FILES) $::env(TILE_LIB)] \
    ff [concat $::env(FAST_LIB_FILES) $::env(TILE_FAST_LIB)]] $::env(TILE_LEF)
open_stage 5_cts
link_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# The global routes go to a file of segments, which flow/top/congestion.py turns into a map of each layer's use.
proc report_congestion {name} {
    global results_dir
    write_global_route_segments $results_dir/$name.segments
}

# lanes
# Each distributor lane, with the buffers that repair put into it, is held to M4 to M7, so that it runs on M6 over
# the spine-side band of its own tile row or on M4, and leaves M2 to the cells' own wiring. Held to M6 and M7 alone,
# the lanes' via stacks down to their repeaters and lane registers left 9,000 violations on M6 and V6 (run B10).
proc is_buffer {inst} {
    string match {BUF*} [[$inst getMaster] getName]
}
proc buffer_tree {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![is_buffer [$iterm getInst]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[buffer_tree [$output getNet]]
            }
        }
    }
    return $nets
}
proc tree_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}
set block [ord::get_db_block]
set roots {}
foreach inst [$block getInsts] {
    if {![string match {g_segment*u_segment.g_tile_stage*} [string map {\\ ""} [$inst getName]]]} continue
    set input [$inst findITerm D]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    dict set roots [tree_root [$input getNet]] 1
}
set lane_nets {}
foreach root [dict keys $roots] {
    foreach net [buffer_tree $root] {
        dict set lane_nets [$net getName] 1
    }
}
if {[dict size $roots] < 640} {
    fail "only [dict size $roots] lane bits found"
}
keep_on_layers M4-M7 [get_nets [dict keys $lane_nets]]
puts "lanes: [dict size $roots] bits in [dict size $lane_nets] nets on M4 to M7"

# The clock trunk's layers are not kept in the database, so they are set again for each routing stage. In run B8
# the trunk took M2 and M4 through the crowded spine without them and reached the tiles 90 ps late.
set trunk_nets [lmap net [$block getNets] {
    if {![regexp {^clock_(trunk|tap|gates|registers)} [$net getName]]} continue
    $net getName
}]
# The trunk also routes first and gives way last: in a 66.96 um spine the M6 over the SRAM row filled, the router
# dropped the trunk's wider wires and detoured it, and the tiles' clock pins came 70 to 150 ps late (run B16).
route_first M6-M7 [lmap name $trunk_nets { $block findNet $name }]

# track reserve over the worst SRAM column, across the spine's rows
set dbu [$block getDbUnitsPerMicron]
set rows_y {}
foreach row [$block getRows] {
    lappend rows_y [[$row getBBox] yMin] [[$row getBBox] yMax]
}
set rows_y [lsort -integer $rows_y]
set_global_routing_region_adjustment [list [lindex $track_reserve_x 0] [expr {double([lindex $rows_y 0]) / $dbu}] \
    [lindex $track_reserve_x 1] [expr {double([lindex $rows_y end]) / $dbu}]] \
    -layer $track_reserve_layer -adjustment $track_reserve

# global route
# The route must end without overflow: a top that does not route here will not route in detail.
global_route -congestion_report_file $results_dir/6_1_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners 6_1_grt_routed {ss ff}
report_tile_clocks 6_1_grt_routed {ss ff}

# repair on the routes
# The routes move setup and hold from the placement's estimate, so both are repaired again with the same margins,
# and the cells that the repair moves or adds are routed anew. Slew, load and fanout were repaired at placement,
# and only the nets over a slew limit are repaired again. A repair of every net here buffers most nets that cross
# the tiles, which no limit asks for: it took 42,000 buffers, resized the clock tree, and the hold repair and the
# route that followed failed.
global_route -start_incremental
# The routes move the top's trees apart (in run B8 the top's registers spread from 51 to 127 ps at SS), which
# turned thousands of scan and SRAM inputs into hold misses, so the trees are evened out on the routes first.
even_clock_trees $tree_skew

# Nets over a slew limit under the routed ECO's are repaired on these routes, every other net held, so that their
# buffers are placed and routed with the rest. In run B18 the ECO had 346 pins over the cells' limit to repair
# after detailed routing, and its routes did not close. The test controls are freed from case analysis meanwhile,
# since their nets get no slew while held.
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition $grt_slew_limit [current_design]
set slew_nets [nets_of [dict keys [slew_violators]]]
set before [llength [$block getInsts]]
if {[llength $slew_nets]} {
    set_dont_touch [get_nets *]
    unset_dont_touch [get_nets $slew_nets]
    repair_design_all_ports
    unset_dont_touch [get_nets *]
    hold_spares
}
set_max_transition $cell_slew_limit [current_design]
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "slew: [llength $slew_nets] nets over $grt_slew_limit ps repaired, [expr {[llength [$block getInsts]] - $before}] cells added"

repair_timing -setup -setup_margin $setup_margin
widen_port_hold $hold_margin $port_hold_margin
repair_timing -hold -hold_margin $hold_margin
# Setup is repaired once more after hold, since the hold buffers ahead of long beats cost up to 25 ps once
# rerouted and the ECO can repair hold but not setup. This repair sizes cells on paths that met too, which took the
# hold of a bus input from 20 ps to 4.6 ps in run B27, so the cells and nets from the input ports to their first
# registers are held meanwhile. Kept to failing paths alone, it left setup 52 to 90 ps short (B28, B29).
lassign [input_cones] cone_insts cone_nets
set_dont_touch [get_cells $cone_insts]
set_dont_touch [get_nets $cone_nets]
repair_timing -setup -setup_margin $setup_margin
unset_dont_touch [get_cells $cone_insts]
unset_dont_touch [get_nets $cone_nets]

detailed_placement
global_route -end_incremental -congestion_report_file $results_dir/6_1_grt_congestion.rpt

check_legal_placement
check_macros
global_connect
check_supplies

estimate_parasitics -global_routing
report_stage 6_1_grt 10
report_corners 6_1_grt {ss ff}
report_tile_clocks 6_1_grt {ss ff}
report_congestion 6_1_grt
save_stage 6_1_grt
