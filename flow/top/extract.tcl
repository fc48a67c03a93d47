source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_libraries $::env(TILE_LEF) $::env(TILE_LIB)
open_stage 6_2_route

# parasitics of the routed top, for the hold and slew lists of the ECO
use_extraction_rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_2_route.spef
