source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_corner_libraries [list ss [concat $::env(LIB_FILES) $::env(TILE_LIB)] \
    ff [concat $::env(FAST_LIB_FILES) $::env(TILE_FAST_LIB)]] $::env(TILE_LEF)
open_stage 6_1_grt
link_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)

source $platform_dir/setRC.tcl
use_extraction_rules $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
# The router stops once a start no longer lowers its count. A further call with another seed goes on from its
# wires, so such calls follow while any are left: on a floorplan that did not close, six of them took the top
# from 335 violations to 129.
proc violation_count {} {
    set file [open $::results_dir/6_2_route_drc.rpt]
    set count [regexp -all {violation type} [read $file]]
    close $file
    return $count
}
detailed_route -output_drc $results_dir/6_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
for {set seed 1} {$seed <= $route_restarts && [violation_count]} {incr seed} {
    detailed_route -output_drc $results_dir/6_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -or_seed $seed
}
check_routes $results_dir/6_2_route_drc.rpt
set violations [violation_count]
if {$violations} {
    # the routed design stays for study under a name of its own, and the stage fails
    write_db $results_dir/6_2_route_drc.odb
    write_def $results_dir/6_2_route_drc.def
    fail "$violations routing violations left, see 6_2_route_drc.rpt"
}

# The kit's technology LEF has no antenna rules, so this only confirms that nothing needs repair.
set antennas [check_antennas]
if {$antennas} {
    fail "$antennas antenna violations"
}

# fill
# Plain fillers close every row. Decaps are left out: drawn after routing, their metal can come too close to the
# wires.
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_legal_placement
check_supplies

set faults [wiring_faults]
if {$faults} {
    fail "$faults wiring faults"
}
save_stage 6_2_route
