source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

read_corner_libraries [list ss $::env(LIB_FILES) ff $::env(FAST_LIB_FILES)]
open_stage 6_1_grt
link_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)

source $platform_dir/setRC.tcl
use_extraction_rules $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
detailed_route -output_drc $results_dir/6_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5

# repair on extracted wires
repair_on_extraction $platform_dir/rcx_patterns.rules 5 10 M2 M5

check_routes $results_dir/6_2_route_drc.rpt
set file [open $results_dir/6_2_route_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
if {$violations} {
    fail "$violations routing violations left, see 6_2_route_drc.rpt"
}

# the kit's technology LEF has no antenna rules, so this check finds nothing to repair
set antennas [check_antennas]
if {$antennas} {
    fail "$antennas antenna violations"
}

# fill
# No decaps, since their metal drawn after routing can come too close to the wires.
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_legal_placement
check_supplies

set faults [wiring_faults]
if {$faults} {
    fail "$faults wiring faults"
}
save_stage 6_2_route
