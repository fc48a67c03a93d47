source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl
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

# global route
# The route must end without overflow: a top that does not route here will not route in detail.
global_route -congestion_report_file $results_dir/6_1_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners 6_1_grt_routed {ss ff}

# repair on the routes
# The routes move setup and hold from the placement's estimate, so both are repaired again with the same margins,
# and the cells that the repair moves or adds are routed anew. Slew, load and fanout were repaired at placement.
# A second repair of them here buffers most nets that cross the tiles against crosstalk, which no limit asks for:
# it took 42,000 buffers, resized the clock tree, and the hold repair and the route that followed failed.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
