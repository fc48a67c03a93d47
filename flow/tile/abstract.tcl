source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

read_libraries
open_stage 6_final

# M1 to M5 blocked over the whole die, so the top crosses the tile on M6 and above only
write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
