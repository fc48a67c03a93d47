source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

# slow and fast corners
read_corner_libraries [list ss $::env(LIB_FILES) ff $::env(FAST_LIB_FILES)]
open_stage 4_place
link_corners
read_constraints $::env(SDC)

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# clock trees
# low-threshold buffers for a short tree, and a tight skew bound because the port registers must stay
# near the mean arrival that the port budgets count from
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
build_clock_tree 30 -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L

# read again, since the port budgets need the tree's mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC)
check_constraints

estimate_parasitics -placement
report_corners 5_cts_tree {ss ff}

# timing repair
# the hold margin also covers the tile's hold in flat timing, which reads worse than alone
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_legal_placement
global_connect
check_supplies

estimate_parasitics -placement
report_stage 5_cts 10
report_corners 5_cts {ss ff}
save_stage 5_cts
