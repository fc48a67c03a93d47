source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

read_corner_libraries [list ss $::env(LIB_FILES) ff $::env(FAST_LIB_FILES)]
open_stage 5_cts
link_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# global route
global_route -congestion_report_file $results_dir/6_1_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners 6_1_grt_routed {ss ff}

# repair on the routes
# The test controls' nets get no slew while case analysis holds them, and sign-off read the scan enable's tree at
# SS 1 ps over the cells' 320 ps. They are freed for the slew repair, to a tighter limit.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition $grt_slew_limit [current_design]
repair_design
set_max_transition $cell_slew_limit [current_design]
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $results_dir/6_1_grt_congestion.rpt

check_legal_placement
global_connect
check_supplies

estimate_parasitics -global_routing
report_stage 6_1_grt 10
report_corners 6_1_grt {ss ff}
save_stage 6_1_grt
