# Commands of the place-and-route tool that OpenROAD lacks, behind procs of the project's own names. common.tcl
# sources this file in every stage.

# estimates follow the extraction rules
proc use_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# repair of setup and hold on extracted wires, with the route and extraction that follow each round
proc repair_on_extraction {rules setup_margin hold_margin bottom top} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}

# opens, dead ends and rings of the routed wires
proc wiring_faults {} {
    check_wiring
}

# routing layers of a few nets
proc keep_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
