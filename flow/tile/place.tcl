source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

read_libraries
open_stage 3_scan
read_constraints $::env(SDC)

# wire estimates
# clock wires as M5, the tree's layer, since the kit's average is far more resistive
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# global placement
global_placement -timing_driven -density $place_density

# scan chains by location
stitch_scan_chains $chain_max $results_dir/scan_chains.txt $chain_clocks
check_constraints
check_scan_port_clocks

# spare cells on a regular grid over the core, off the chains (flow/spares.tcl)
source $::env(FLOW_DIR)/spares.tcl
place_spare_clusters [spare_grid [core_box] $spare_columns $spare_rows] 0 $results_dir/spares.txt

# port buffers
# Later repairs must not move logic onto a port's net, as the setup repair after the tree once did to
# ring_in_data[0]. The database keeps this setting for the later stages.
keep_port_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# repair and legalization
# scan_en is held by case analysis, and plain repair passes over such a port's net.
estimate_parasitics -placement
repair_design_all_ports
detailed_placement
improve_placement

# checks
check_legal_placement
check_macros
global_connect
check_supplies

# timing at the slow corner
estimate_parasitics -placement
report_stage 4_place 10

# walker loop
set walker [get_cells -quiet -filter "is_sequential == 1" *u_walker*]
set file [open $results_dir/4_place_walker.rpt w]
if {[llength $walker]} {
    with_output_to_variable text [list report_checks -path_delay max -from $walker -to $walker -group_path_count 5 \
        -fields {slew capacitance fanout} -digits 1]
    puts $file $text
} else {
    puts $file "no walker registers"
}
close $file

save_stage 4_place
