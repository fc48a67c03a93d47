source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/clock.tcl

# Setup is repaired at SS and hold at SS and FF in one session. Each corner reads the tile's own view.
read_corner_libraries [list ss [concat $::env(LIB_FILES) $::env(TILE_LIB)] \
    ff [concat $::env(FAST_LIB_FILES) $::env(TILE_FAST_LIB)]] $::env(TILE_LEF)
open_stage 4_place
link_corners
read_constraints $::env(SDC)

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    expr {double($value) / $::dbu}
}
proc plain {name} {
    string map {\\ ""} $name
}

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers that they
# talk to. Their clock pins leave the clock net here and join the nearest leaf of the register tree once it
# stands.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "gclk"} {
            fail "[$inst getName]/$pin is not on gclk"
        }
        $iterm disconnect
        lappend sram_pins $iterm
    }
}
puts "clock: [llength $sram_pins] SRAM clock pins taken off gclk"

# gclk trunk
# gclk enters at the west end of the spine. A trunk of buffers along the spine's middle carries it to the
# middle of the block, where it splits to the second and fifth tile columns, and from each of these to the three
# columns of its half. Each column's tap drives the clock pins of its two tiles directly, with little wire, and a
# register root that the tree builder grows into the top's own tree for that column. A tile's registers are
# clocked about 200 ps (its own tree at SS) after its pin, which the top's tree below the register root matches.
proc trunk_buffer {name master x y input} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set site 0.054
    set row 0.27
    $inst setLocation [expr {round(round($x / $site) * $site * $dbu)}] [expr {round(round($y / $row) * $row * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        lappend tiles $inst
    }
}
set columns {}
foreach inst $tiles {
    set box [$inst getBBox]
    dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $inst
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 6} {
    fail "the tiles stand in [llength $column_x] columns, not 6"
}

set rows_y [lmap row [$block getRows] { lindex [$row getOrigin] 1 }]
set trunk_y [microns [expr {([tcl::mathfunc::min {*}$rows_y] + [tcl::mathfunc::max {*}$rows_y]) / 2}]]
set die_width [microns [[$block getDieArea] dx]]
set middle [expr {$die_width / 2}]

set gclk [$block findNet gclk]
set sinks [$gclk getITerms]
foreach iterm $sinks {
    $iterm disconnect
}
set root [trunk_buffer clock_trunk_root $trunk_master [expr {$die_margin + 1.0}] $trunk_y $gclk]
set trunk [trunk_buffer clock_trunk_repeater $trunk_master [expr {$middle / 2}] $trunk_y $root]
set trunk [trunk_buffer clock_trunk_middle $trunk_master $middle $trunk_y $trunk]
set halves {}
foreach side {0 1} {
    set x [microns [lindex $column_x [expr {1 + 3 * $side}]]]
    lappend halves [trunk_buffer clock_trunk_half$side $trunk_master $x $trunk_y $trunk]
}
set column_nets {}
for {set k 0} {$k < 6} {incr k} {
    set x [microns [lindex $column_x $k]]
    set tap [trunk_buffer clock_tap$k $tap_master $x $trunk_y [lindex $halves [expr {$k / 3}]]]
    foreach inst [dict get $columns [lindex $column_x $k]] {
        [$inst findITerm gclk] connect $tap
    }
    lappend column_nets [trunk_buffer clock_column$k $column_master [expr {$x + 2.0}] $trunk_y $tap]
}

# Every other sink joins the register root of the nearest column.
set moved 0
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $tile_master} continue
    lassign [$inst getLocation] x y
    set best 0
    for {set k 1} {$k < 6} {incr k} {
        if {abs($x - [lindex $column_x $k]) < abs($x - [lindex $column_x $best])} {
            set best $k
        }
    }
    $iterm connect [lindex $column_nets $best]
    incr moved
}
puts "clock: trunk of [expr {4 + 6}] buffers, 12 tile pins on 6 taps, $moved sinks on 6 register roots"
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_trunk* [$inst getName]] || [string match clock_tap* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# register trees
# The tree builder grows a tree on each column's register root, on each clock gate's output and on rclk, a small
# tree of its own. Low-threshold buffers keep the top's tree short, and the skew bound keeps the tree from
# spending skew on timing, since the port registers must stay near the mean arrival that the port budgets count
# from.
set tree_nets [concat [lmap net $column_nets { $net getName }] rclk]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $column_master -max_skew $tree_skew

# SRAMs onto the register tree
# Each SRAM takes the leaf net of the column tree whose driver stands nearest its clock pins. Leaves behind clock
# gates are left out, since the SRAM clock is free running.
proc leaf_nets {net} {
    set leaves {}
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            set leaves [concat $leaves [leaf_nets [[[$iterm getInst] findITerm Y] getNet]]]
        } elseif {[string match SDF* [$master getName]]} {
            incr flops
        }
    }
    if {$flops} {
        lappend leaves $net
    }
    return $leaves
}
set leaves {}
foreach net $column_nets {
    foreach leaf [leaf_nets $net] {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend leaves [list $leaf $x $y]
            }
        }
    }
}
foreach iterm $sram_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    $iterm connect [lindex $best 0]
}
puts "clock: [llength $sram_pins] SRAM clock pins hung on [llength $leaves] register leaves"

# The port budgets count from the mean clock arrival at the registers, which the constraints read once the tree
# stands.
set ::clock_tree_built 1
read_constraints $::env(SDC)
check_constraints

estimate_parasitics -placement
report_corners 5_cts_tree {ss ff}
report_tile_clocks 5_cts_tree {ss ff}

# timing repair
# Setup is repaired at SS with a small margin for the routes to come. Hold is repaired at both corners with a
# margin, since hold inside a tile reads a few ps worse in flat timing than its view tells.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_legal_placement
check_macros
global_connect
check_supplies

estimate_parasitics -placement
report_stage 5_cts 10
report_corners 5_cts {ss ff}
report_tile_clocks 5_cts {ss ff}
save_stage 5_cts
