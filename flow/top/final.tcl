source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/clock.tcl

read_corner_libraries [list ss [concat $::env(LIB_FILES) $::env(TILE_LIB)] \
    tt [concat $::env(TYPICAL_LIB_FILES) $::env(TILE_TYPICAL_LIB)] \
    ff [concat $::env(FAST_LIB_FILES) $::env(TILE_FAST_LIB)]] $::env(TILE_LEF)
open_stage 6_3_eco
link_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)

# placement guides
# The bands that held the bus stages and each tile's lane register only guided placement. Repair after the tree
# moved some lane register cells out of a band that the SRAM keep-outs had made short, where they stay legally
# placed, so the routed database keeps no region, and the count of cells outside their band is reported.
set block [ord::get_db_block]
set outside 0
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set boxes [$region getBoundaries]
    foreach member [$group getInsts] {
        set inside 0
        set box [$member getBBox]
        foreach boundary $boxes {
            if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] && [$box yMin] >= [$boundary yMin] \
                    && [$box yMax] <= [$boundary yMax]} {
                set inside 1
            }
        }
        if {!$inside} {
            incr outside
        }
    }
}
puts "final: $outside cells lie outside their placement band"
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# The database and DEF are written before extraction, which drops the router's metal patches from the design.
save_stage 6_final
write_verilog -remove_cells {FILLER* TAPCELL*} $results_dir/$design.v

# parasitics
# The kit has one set of extraction rules, so the three corners' files hold the same values and differ only in
# their names. Each corner reads its own file, since a file read once serves the first corner alone.
use_extraction_rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss tt ff} {
    write_spef $results_dir/${design}_$corner.spef
}
foreach corner {ss tt ff} {
    read_spef -corner $corner $results_dir/${design}_$corner.spef
}

report_stage 6_final 10
report_corners 6_final {ss tt ff}
report_tile_clocks 6_final {ss tt ff}
