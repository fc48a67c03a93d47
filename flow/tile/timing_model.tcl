source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

# one corner alone, since with several loaded every model gets the slow corner's clock to output
set corner $::env(CORNER)
set libraries [dict get {ss LIB_FILES tt TYPICAL_LIB_FILES ff FAST_LIB_FILES} $corner]
read_corner_libraries [list $corner $::env($libraries)]
open_stage 6_final
link_corners

# no input drivers, since write_timing_model would add the clock port's driver to every arc and hide hold at
# the top
set ::clock_tree_built 1
set ::no_port_drivers 1
read_constraints $::env(SDC)
read_spef $results_dir/${design}_$corner.spef

report_corners ${design}_$corner $corner
write_timing_model -library_name ${design}_$corner -cell_name $design $results_dir/${design}_$corner.lib
