source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl

# one corner alone, since with several loaded every model gets the slow corner's clock to output
set corner $::env(CORNER)
set libraries [dict get {ss LIB_FILES tt TYPICAL_LIB_FILES ff FAST_LIB_FILES} $corner]
set tile_library [dict get {ss TILE_LIB tt TILE_TYPICAL_LIB ff TILE_FAST_LIB} $corner]
read_corner_libraries [list $corner [concat $::env($libraries) $::env($tile_library)]] $::env(TILE_LEF)
read_db $::env(FINAL_DB)
link_corners

# The model is written without the input drivers, since write_timing_model would count the clock port's driver
# into every arc. The SRAM's derates are those of this corner.
set ::clock_tree_built 1
set ::no_port_drivers 1
set ::SIGNOFF_CORNER $corner
read_constraints $::env(SDC)
read_spef $::env(SPEF)

report_corners ${design}_$corner $corner
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS_DIR)/${design}_$corner.lib
