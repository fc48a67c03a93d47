source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_libraries $::env(TILE_LEF) $::env(TILE_LIB)
open_stage 2_grid

# The reset synchronizers' flops and the reset tree's stages after them have an asynchronous reset, for which
# the kit has no scan flop. They stay out of the chains, and test mode bypasses the synchronizers. Any other flop
# without a twin stops the stage.
set left [swap_scan_flops]
set strays [lsearch -all -inline -not -regexp $left {^u_reset_tree\.(u_\w+_sync\.stage[12]|\w+_n)\S* \(DFFASRHQNx1_ASAP7_75t_(R|L|SL)\)$}]
if {[llength $strays]} {
    fail "[llength $strays] flops outside the reset synchronizers have no scan twin: [lrange $strays 0 9]"
}
set file [open $results_dir/scan_excluded.txt w]
puts $file [join $left \n]
close $file
puts "scan: [llength $left] reset flops stay out of the chains"

global_connect
check_supplies
save_stage 3_scan
