source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

read_libraries
open_stage 3_scan
read_constraints $::env(SDC)

# wire estimates
# The kit's figures stand for signal wires. Clock wires are taken as M5, the layer that the tree will use, in
# place of the kit's far more resistive average.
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

# port buffers
# Each port gets a buffer of its own, so that the top sees one known load and driver at every pin. The stitched
# scan outputs are among them. Regular threshold serves, since the port budgets leave room, and a faster buffer
# would only take hold margin from inputs with no minimum delay. buffer_ports passes over scan_en, which case
# analysis holds, and repair_design buffers its net below instead. The setting, which the database keeps for
# the later stages, stops repairs from moving logic onto a port's net, which the setup repair after the tree did
# to ring_in_data[0].
keep_port_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# repair and legalization
# scan_en is held by case analysis in the functional constraints, and repair leaves such a port's net
# unbuffered unless told.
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
# The walker's own registers form the loop that sets the clock, so its worst path is reported apart.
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
