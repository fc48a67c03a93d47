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
proc sta_pins {iterms} {
    lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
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
# gclk enters at the west end of the spine. A trunk of buffers along the spine carries it to the middle of the
# block, where it splits into three branches: the two west columns, the middle column and the two east columns.
# Each column's tap drives the clock pins of its two tiles directly, with little wire, and two roots of the top's
# own tree for that column: one for the clock gates and one for the free-running registers. A tile's registers
# are clocked its own tree's latency (about 200 ps at SS) after its pin, and the top's registers below the two
# roots come out near that, since a gated register sits behind a gate and a tree.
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
set column_count [llength $column_x]
if {$column_count != 5} {
    fail "the tiles stand in $column_count columns, not 5"
}
proc nearest_column {x} {
    set best 0
    for {set k 1} {$k < $::column_count} {incr k} {
        if {abs($x - [lindex $::column_x $k]) < abs($x - [lindex $::column_x $best])} {
            set best $k
        }
    }
    return $best
}

# The SRAMs stand on the spine's centre line, so the trunk runs in the first rows below their keep-out.
set sram_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    [$inst getBBox] yMin
}]]
set trunk_y [expr {[microns $sram_bottom] - $sram_halo - 2.16}]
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
set branches {}
set branch_count 0
foreach members {{0 1} {2} {3 4}} {
    set west [microns [lindex $column_x [lindex $members 0]]]
    set east [microns [lindex $column_x [lindex $members end]]]
    set x [expr {($west + $east) / 2}]
    set branch [trunk_buffer clock_trunk_branch$branch_count $trunk_master $x $trunk_y $trunk]
    incr branch_count
    foreach k $members {
        dict set branches $k $branch
    }
}
set gate_roots {}
set register_roots {}
for {set k 0} {$k < $column_count} {incr k} {
    set x [microns [lindex $column_x $k]]
    set tap [trunk_buffer clock_tap$k $tap_master $x $trunk_y [dict get $branches $k]]
    foreach inst [dict get $columns [lindex $column_x $k]] {
        [$inst findITerm gclk] connect $tap
    }
    lappend gate_roots [trunk_buffer clock_gates$k $column_master [expr {$x - 2.0}] $trunk_y $tap]
    lappend register_roots [trunk_buffer clock_registers$k $column_master [expr {$x + 2.0}] $trunk_y $tap]
}

# clock gates
# A gate whose registers spread over several tile columns, as the 320-bit words of the lanes, queues and
# oversize assemblers do, gets a copy in each further column, placed among that column's registers, with the
# same enable. Each gate then drives a local tree, and every gate hangs on its column's gate root. A gate none of
# whose registers lie in its own column moves among those of the first column that has them.
proc centroid {loads} {
    set xs 0
    set ys 0
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        incr xs $x
        incr ys $y
    }
    list [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]
}
set copies 0
set relocated 0
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set groups {}
    foreach load [$gated getITerms] {
        if {[$load isOutputSignal]} continue
        dict lappend groups [nearest_column [lindex [[$load getInst] getLocation] 0]] $load
    }
    set own [nearest_column [lindex [$inst getLocation] 0]]
    if {![dict exists $groups $own]} {
        set own [lindex [dict keys $groups] 0]
        $inst setLocation {*}[centroid [dict get $groups $own]]
        incr relocated
    }
    dict for {k loads} $groups {
        if {$k == $own} continue
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_column$k"]
        set net [odb::dbNet_create $block "[$gated getName]_column$k"]
        $net setSigType CLOCK
        foreach pin {ENA SE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        foreach load $loads {
            $load disconnect
            $load connect $net
        }
        $copy setLocation {*}[centroid $loads]
        $copy setPlacementStatus PLACED
        [$copy findITerm CLK] connect [lindex $gate_roots $k]
        incr copies
    }
    $iterm connect [lindex $gate_roots $own]
}

# Every other sink joins the register root of the nearest column.
set moved 0
foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $tile_master} continue
    $iterm connect [lindex $register_roots [nearest_column [lindex [$inst getLocation] 0]]]
    incr moved
}
# The trunk, the taps and the roots route on M6 and M7, since on M4 and M5 the trunk's long wires took some 50 ps
# more at global route. They keep the default width and spacing: at twice both, in a 66.96 um spine whose M6 over
# the SRAM row was full, the router left the trunk's layers and ran 110 um of it on M2 (run B16).
foreach net [$block getNets] {
    if {[regexp {^clock_(trunk|tap|gates|registers)} [$net getName]]} {
        keep_on_layers M6-M7 [get_nets [$net getName]]
    }
}
puts "clock: [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] clock_*]] trunk buffers,\
    [llength $tiles] tile pins on $column_count taps, $copies gate copies, $relocated gates moved to their registers"
puts "clock: $moved registers on $column_count register roots"

# The copies' enable and scan_en pins lie in other columns than the gates' own, so those nets are repaired again,
# with the wire length bound of placement. The test controls are freed from case analysis meanwhile: held, their
# nets get no slew, and in run B18 the scan_en nets of the copies spanned up to 365 um and reached 1.4 ns of slew
# at SS after routing.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_all_ports -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_trunk* [$inst getName]] || [string match clock_tap* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# register trees
# The tree builder grows a tree on each root, on each clock gate's output and on rclk, a small tree of its own.
# Low-threshold buffers keep the top's tree short, and the skew bound keeps the tree from spending skew on
# timing, since the port registers must stay near the mean arrival that the port budgets count from.
set tree_nets [concat [lmap net [concat $gate_roots $register_roots] { $net getName }] rclk]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
build_clock_tree $tree_skew -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $column_master

# the register clock pins below a root, through the tree's buffers and the clock gates
proc tree_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set pins [concat $pins [tree_registers [$output getNet]]]
                }
            }
        } elseif {[string match SDF* $master] || [string match DFF* $master]} {
            lappend pins $iterm
        }
    }
    return $pins
}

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
foreach net $register_roots {
    foreach leaf [leaf_nets $net] {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend leaves [list $leaf $x $y]
            }
        }
    }
}
foreach {read write} $sram_pins {
    set box [$read getBBox]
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
    $read connect [lindex $best 0]
    $write connect [lindex $best 0]
}

# Each SRAM's two clock pins then get a buffer of their own beside them, so that the leaf sees one small load
# and the SRAM a sharp edge. The buffers take plain names, since a name with brackets that are not escaped in the
# database reads differently in the netlist and in the parasitics.
set sram_index 0
foreach {read write} $sram_pins {
    set box [$read getBBox]
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [sta_pins [list $read $write]] \
        -location [list [microns [$box xMin]] [microns [$box yMin]]] \
        -buffer_name sram_clock$sram_index -net_name sram_clock$sram_index
    incr sram_index
}
puts "clock: [expr {[llength $sram_pins] / 2}] SRAMs hung on [llength $leaves] register leaves"

# The port budgets count from the mean clock arrival at the registers, which the constraints read once the tree
# stands.
set ::clock_tree_built 1
read_constraints $::env(SDC)
check_constraints

estimate_parasitics -placement
report_corners 5_cts_tree {ss ff}
report_tile_clocks 5_cts_tree {ss ff}

# balance
# Every register of both levels should be clocked near one time, the mean arrival of the tiles' registers: their
# pin's arrival plus the middle of their own tree's latency. Each tree of the top, below a clock gate or a column's
# register root, is measured at SS on a sample of its registers. An early tree gets a delay buffer ahead of its
# gate or root in each round until it lies within a step of that time. A late gate, whose column tree reached it
# through more levels than the rest, is moved once from its leaf onto its column's gate root.
set tree_latency [tile_tree_latency $::env(TILE_LIB)]
set tile_tree [expr {([dict get $tree_latency min] + [dict get $tree_latency max]) / 2}]
set tile_pins [get_pins -hierarchical g_tile*/gclk]
proc tree_mean {pins} {
    set sum 0.0
    set step [expr {max(1, [llength $pins] / $::balance_sample)}]
    set count 0
    for {set i 0} {$i < [llength $pins]} {incr i $step} {
        lassign [pin_arrival [lindex $pins $i] ss gclk] early late
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
    }
    expr {$sum / $count}
}
proc tile_target {} {
    expr {[tree_mean $::tile_pins] + $::tile_tree}
}

# trees: the pin ahead of which delay goes, and the registers' clock pins
set trees {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pins [sta_pins [tree_registers [[$inst findITerm GCLK] getNet]]]
    if {[llength $pins]} {
        dict set trees [$inst getName] [list [$inst findITerm CLK] $pins]
    }
}
for {set k 0} {$k < $column_count} {incr k} {
    set root [$block findInst clock_registers$k]
    set pins [sta_pins [tree_registers [lindex $register_roots $k]]]
    if {[llength $pins]} {
        dict set trees [$root getName] [list [$root findITerm A] $pins]
    }
}

# A leaf buffer left without loads goes, and so does its driver if that is left without loads in turn.
proc remove_unloaded {net} {
    while {[llength [$net getITerms]] == 1} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_* [$inst getName]]} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

set balance_late 30.0
set added 0
set moved_gates 0
set delayed {}
set balance [open $results_dir/5_cts_balance.rpt w]
for {set round 0} {$round < $balance_rounds} {incr round} {
    estimate_parasitics -placement
    set target [tile_target]
    set early 0
    set late 0
    set changed 0
    set means {}
    dict for {name tree} $trees {
        lassign $tree root pins
        set mean [tree_mean $pins]
        dict set means $name $mean
        set inst [$root getInst]
        set gate_root [lindex $gate_roots [nearest_column [lindex [$inst getLocation] 0]]]
        if {$mean - $target > $balance_late} {
            incr late
            if {[string match ICG* [[$inst getMaster] getName]] && [$root getNet] ne $gate_root
                    && ![dict exists $delayed $name]} {
                set leaf [$root getNet]
                $root disconnect
                $root connect $gate_root
                remove_unloaded $leaf
                incr moved_gates
                set changed 1
            }
        } elseif {$target - $mean > $balance_step} {
            incr early
            set location [lmap value [$inst getLocation] { microns $value }]
            insert_buffer -buffer_cell $delay_master -load_pins [sta_pins [list $root]] \
                -buffer_name clock_delay$added -net_name clock_delay$added -location $location
            dict set delayed $name 1
            incr added
            set changed 1
        }
    }
    puts $balance [format "round %d: target %.1f ps, %d trees, %d early, %d late" $round $target \
        [dict size $trees] $early $late]
    if {!$changed} break
}
foreach name [lsort [dict keys $means]] {
    puts $balance [format "%8.1f %5d %s" [dict get $means $name] [llength [lindex [dict get $trees $name] 1]] \
        [plain $name]]
}
close $balance
puts "clock: $added delay buffers and $moved_gates gates moved onto their column roots balance the trees"
detailed_placement
estimate_parasitics -placement
report_tile_clocks 5_cts_balanced {ss ff}

# timing repair
# Setup is repaired at SS with a small margin for the routes to come. Hold is repaired at both corners with a
# margin, since hold inside a tile reads a few ps worse in flat timing than its view tells.
repair_timing -setup -setup_margin $setup_margin
widen_port_hold $hold_margin $port_hold_margin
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
