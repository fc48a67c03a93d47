source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

read_corner_libraries [list ss $::env(LIB_FILES) tt $::env(TYPICAL_LIB_FILES) ff $::env(FAST_LIB_FILES)]
open_stage 6_2_route
link_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)

# saved before extraction, which drops the router's metal patches
save_stage 6_final
write_verilog -remove_cells {FILLER* TAPCELL*} $results_dir/$design.v

# parasitics
# the kit has one set of extraction rules, so the three files differ only in name
use_extraction_rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss tt ff} {
    write_spef $results_dir/${design}_$corner.spef
}
read_spef $results_dir/${design}_ss.spef

report_stage 6_final 10
report_corners 6_final {ss tt ff}

# walker loop
set walker [get_cells -filter "is_sequential == 1" *u_walker*]
with_output_to_variable text [list report_checks -path_delay max -scenes ss -from $walker -to $walker \
    -group_path_count 5 -fields {slew capacitance fanout} -digits 1]
set file [open $results_dir/6_final_walker.rpt w]
puts $file $text
close $file
