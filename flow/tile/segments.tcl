source $::env(FLOW_DIR)/common.tcl

read_libraries
open_stage 6_1_grt
write_global_route_segments $results_dir/6_1_grt.segments
