source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/clock.tcl

# the routed top of release 1.2 as it stands, timed with the tile's views after its ECO
read_corner_libraries [list ss [concat $::env(LIB_FILES) $::env(TILE_LIB)] \
    tt [concat $::env(TYPICAL_LIB_FILES) $::env(TILE_TYPICAL_LIB)] \
    ff [concat $::env(FAST_LIB_FILES) $::env(TILE_FAST_LIB)]] $::env(TILE_LEF)
read_db $::env(BASE_DB)
link_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)

foreach corner {ss tt ff} {
    read_spef -corner $corner $::env(BASE_SPEF_PREFIX)_$corner.spef
}
report_stage 6_final 10
report_corners 6_final {ss tt ff}
report_tile_clocks 6_final {ss tt ff}

foreach corner {ss ff} {
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -scenes $corner]
        if {[llength $paths] && [get_property [lindex $paths 0] slack] < 0} {
            fail "the top misses [expr {$delay eq "max" ? "setup" : "hold"}] at $corner with the tile's new views"
        }
    }
}
save_stage 6_final
