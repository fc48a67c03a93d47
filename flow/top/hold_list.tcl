source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl

# one corner alone, as sign-off times it, since the port budgets count from the register nearest the mean
# arrival of that corner alone
set corner $::env(CORNER)
set libraries [dict get {ss LIB_FILES ff FAST_LIB_FILES} $corner]
set tile_library [dict get {ss TILE_LIB ff TILE_FAST_LIB} $corner]
read_corner_libraries [list $corner [concat $::env($libraries) $::env($tile_library)]] $::env(TILE_LEF)
open_stage 6_2_route
link_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)

use_extraction_rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_3_hold_$corner.spef
read_spef $results_dir/6_3_hold_$corner.spef

# hold endpoints below the ECO's margin, with their slack in ps
set file [open $results_dir/6_3_hold_$corner.txt w]
set count 0
foreach end [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 100000 \
        -endpoint_path_count 1] {
    puts $file [format "%s %.2f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    incr count
}
close $file
puts "hold list $corner: $count endpoints below $eco_hold_margin ps"
