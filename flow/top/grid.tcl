source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_libraries $::env(TILE_LEF) $::env(TILE_LIB)
open_stage 1_floorplan

# taps and endcaps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# Rails on M1 and M2 follow the spine's rows and reach M5 straps there. M6 to M9 form a mesh over the whole core,
# tiles included, and M9 carries the block's supply pins, where the bumps land.
proc straps {grid layer strap args} {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$args
}
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
straps core M5 $strap_m5
straps core M6 $strap_m6
straps core M7 $strap_m7
straps core M8 $strap_m8
straps core M9 $strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default via arrays between M6 and M7 and between M8 and M9 break the rules on cut spacing, so the
# cuts are spread to the pitch that the rules allow.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles and SRAMs
# A tile's supply pins are its M5 straps, which the core grid's M6 straps cross. An SRAM's supply pins are M4
# bars across it, which take M5, M6 and M7 straps of their own up to the core's M8.
define_pdn_grid -name tiles -macro -cells $tile_master -halo 0
add_pdn_connect -grid tiles -layers {M5 M6}

define_pdn_grid -name srams -macro -cells $sram_master -halo 0
straps srams M5 $sram_strap_m5
straps srams M6 $sram_strap_m6
straps srams M7 $sram_strap_m7
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}
pdngen

# M8 and M9 come without resistance in the kit's technology file, which the grid checks need.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_supplies

# bumps
# Bumps stand on a square grid of bump_pitch, VDD and VSS in a checkerboard, so each rail's bumps are
# bump_pitch x 1.41 apart. Each bump feeds the M9 straps of its net under its pad, at four points along the pad's
# length on each strap. The points go to the sign-off configuration as the power sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach name {VDD VSS} {
    set straps($name) {}
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps($name) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    set sources($name) {}
}

# Two bump rows stand over the SRAM row, sram_bump_gap apart about its centre line, where the spine draws most, and
# their bumps stand sram_bump_pitch apart: with one row on that line at the common pitch, the stamp queues at the
# west end dropped 1.93% (run B12), and with two such rows 1.65% (B13). The other rows follow at bump_pitch outward.
set sram_centres [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}
}]
set sram_line [expr {[tcl::mathop::+ {*}$sram_centres] / [llength $sram_centres]}]
set bump_rows {}
for {set y [expr {$sram_line - $sram_bump_gap / 2}]} {$y >= $bump_pad / 2} {set y [expr {$y - $bump_pitch}]} {
    set bump_rows [linsert $bump_rows 0 $y]
}
for {set y [expr {$sram_line + $sram_bump_gap / 2}]} {$y <= [$die dy] / $dbu - $bump_pad / 2} \
        {set y [expr {$y + $bump_pitch}]} {
    lappend bump_rows $y
}
set rows [llength $bump_rows]
set bumps {}
for {set j 0} {$j < $rows} {incr j} {
    set y [lindex $bump_rows $j]
    set pitch [expr {abs(abs($y - $sram_line) - $sram_bump_gap / 2) < 0.01 ? $sram_bump_pitch : $bump_pitch}]
    set count [expr {int([$die dx] / $dbu / $pitch)}]
    set first [expr {([$die dx] / $dbu - ($count - 1) * $pitch) / 2}]
    for {set i 0} {$i < $count} {incr i} {
        lappend bumps [list [expr {($i + $j) % 2 ? "VSS" : "VDD"}] [expr {$first + $i * $pitch}] $y]
    }
}
foreach bump $bumps {
    lassign $bump name x y
    set fed 0
    foreach strap $straps($name) {
        lassign [lmap value $strap { expr {double($value) / $dbu} }] left right bottom top
        set middle [expr {($left + $right) / 2}]
        if {abs($middle - $x) > $bump_pad / 2} continue
        foreach step {-0.375 -0.125 0.125 0.375} {
            set point [expr {$y + $step * $bump_pad}]
            if {$point >= $bottom && $point <= $top} {
                lappend sources($name) [format {["M9", %.3f, %.3f]} $middle $point]
                incr fed
            }
        }
    }
    if {!$fed} {
        fail "the $name bump at ($x, $y) has no M9 strap under its pad"
    }
}
# The sign-off configuration includes a committed copy of this file, which its rebuilt check compares.
set file [open $results_dir/power_sources.toml w]
puts $file "# generated by flow/top/grid.tcl from the bump pattern of the top's grid; do not edit"
puts $file "\[power\]"
foreach name {VDD VSS} {
    puts $file "sources.$name = \[[join $sources($name) {, }]\]"
}
close $file
puts "bumps: [llength $bumps] in $rows rows at $bump_pitch um, $sram_bump_pitch um over the SRAMs"
puts "bumps: source points [llength $sources(VDD)] VDD, [llength $sources(VSS)] VSS"

save_stage 2_grid
