source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tracks.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $design

# no macros in the tile
check_macros
read_constraints $::env(SDC)
check_constraints

# die and starting utilization
# The die is fixed at the locked outline. Derived from the cell area at the target utilization, it would step
# to the next size over the outline's area once the cells pass about 5,200 um2.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne "NULL"} {
        set growth [expr {double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set scan_growth [expr {$scan_growth + $growth}]
        incr flops
    }
}
set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
set starting [expr {($cell_area + $scan_growth) / $core_area}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2 (%d flops), core %.1f um2" \
    $cell_area $scan_growth $flops $core_area]
puts [format "floorplan: die %.3f x %.3f um, starting utilization %.1f%% against %.0f +- %.0f points" \
    $die_width $die_height [expr {100 * $starting}] [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
if {abs($starting - $utilization) > $utilization_tolerance} {
    puts "floorplan: WARNING starting utilization outside its target"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $site
make_kit_tracks M5

# pins
set pin_order {
    tin_valid tin_data tin_credit
    tout_valid tout_kind tout_last tout_data tout_credit
    cfg_apply cfg_idle gclk grst_n
    rclk rrst_n ring_in_valid ring_in_data ring_out_valid ring_out_data
    scan_en test_mode {scan_in scan_out}
}
set ports [ports_in_order $pin_order]
set signals [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
}]
if {[llength $ports] != [llength $signals]} {
    fail "ports outside the pin order: [lmap name $signals { if {$name in $ports} continue; set name }]"
}

# M5 pins off the supply straps
set strap_columns {}
set pair [expr {2 * $strap_width + $strap_spacing}]
for {set x [expr {$core_margin + $strap_offset}]} {$x < $die_width} {set x [expr {$x + $strap_pitch}]} {
    lappend strap_columns [list M5 [expr {$x - 0.1}] [expr {$x + $pair + 0.1}]]
}
spread_pins $ports north [expr {$core_margin + 0.5}] [expr {$die_width - $core_margin - 0.5}] $pin_layers \
    $strap_columns

save_stage 1_floorplan
