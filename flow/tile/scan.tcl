source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl

read_libraries
open_stage 2_grid

# full scan, no flop left without a twin
set left [swap_scan_flops]
if {[llength $left]} {
    fail "[llength $left] flops have no scan twin: [lrange $left 0 9]"
}

global_connect
check_supplies
save_stage 3_scan
