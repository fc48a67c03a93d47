source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/tracks.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/pins.tcl

read_libraries $::env(TILE_LEF) $::env(TILE_LIB)
open_stage 3_scan
read_constraints $::env(SDC)

# wire estimates
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# global placement
global_placement -timing_driven -density $place_density

# scan chains by location
# The tiles' chains take the low scan ports, wired in the netlist, and the top's own chains the ports above them.
# Each of the top's chains is a stripe inside one tile column, so that no chain runs along the spine across the
# SRAM columns, with its ports on the south edge beside that column.
set tile_ports [llength [lsearch -all -glob [lmap mterm [[[ord::get_db] findMaster $tile_master] getMTerms] {
    $mterm getName }] {scan_in\[*}]]
set tile_insts [lsearch -all -inline -regexp [lmap inst [[ord::get_db_block] getInsts] {
    list [[$inst getMaster] getName] $inst }] "^$tile_master "]
set tile_count [llength $tile_insts]
set top_chains [expr {[llength [lsearch -all -regexp [lmap bterm [[ord::get_db_block] getBTerms] {
    $bterm getName }] {^scan_in\[}]] - $tile_count * $tile_ports}]

# the column boundaries: the middle of each channel, from the south row's tiles
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set column_edges {}
foreach item $tile_insts {
    set box [[lindex $item 1] getBBox]
    if {[$box yMin] < [[[ord::get_db_block] getDieArea] yMax] / 2} {
        lappend column_edges [list [$box xMin] [$box xMax]]
    }
}
set column_edges [lsort -integer -index 0 $column_edges]
set column_bounds {}
for {set k 1} {$k < [llength $column_edges]} {incr k} {
    lappend column_bounds [expr {([lindex $column_edges $k-1 1] + [lindex $column_edges $k 0]) / 2}]
}
proc column_of_x {x} {
    set column 0
    foreach bound $::column_bounds {
        if {$x >= $bound} {
            incr column
        }
    }
    return $column
}

# Each column gets chains in proportion to its scan flops, at least enough for them at chain_max, numbered from west
# to east; the rclk chain stays in its own column.
proc split_columns {flops count} {
    set by_column {}
    foreach flop $flops {
        dict lappend by_column [column_of_x [lindex [$flop getLocation] 0]] $flop
    }
    set columns [lsort -integer [dict keys $by_column]]
    if {$count == $::rclk_chain_count && [llength $flops] <= $count * $::chain_max &&
        $columns eq [list $::rclk_chain_column]} {
        set shares [dict create $::rclk_chain_column $count]
    } else {
        set total [llength $flops]
        set shares {}
        set given 0
        foreach column $columns {
            set members [llength [dict get $by_column $column]]
            set share [expr {max(int(ceil(double($members) / $::chain_max)),
                int(floor(double($members) * $count / $total)))}]
            dict set shares $column $share
            incr given $share
        }
        # the chains left go to the columns with the longest chains
        while {$given < $count} {
            set longest [lindex [lsort -real -decreasing -index 1 [lmap column $columns {
                list $column [expr {double([llength [dict get $by_column $column]]) / [dict get $shares $column]}]
            }]] 0 0]
            dict incr shares $longest
            incr given
        }
        if {$given > $count} {
            fail "$total scan flops need $given chains of $::chain_max inside their columns, the level has $count"
        }
    }
    set chains {}
    foreach column $columns {
        set share [dict get $shares $column]
        set sorted [lmap item [lsort -real -index 0 [lmap flop [dict get $by_column $column] {
            list [lindex [$flop getLocation] 0] $flop }]] { lindex $item 1 }]
        set total [llength $sorted]
        for {set j 0} {$j < $share} {incr j} {
            set first [expr {$j * $total / $share}]
            set last [expr {($j + 1) * $total / $share - 1}]
            lappend chains [order_stripe [lrange $sorted $first $last] south]
            lappend ::chain_columns $column
        }
        puts "scan: $total flops of column $column in $share chains"
    }
    return $chains
}
set chain_columns {}
stitch_scan_chains $chain_max $results_dir/scan_chains.txt \
    [list gclk [expr {$top_chains - $rclk_chain_count}] rclk $rclk_chain_count] [expr {$tile_count * $tile_ports}] \
    split_columns

# the top's chain ports beside the columns of their chains
set die_width [expr {double([[[ord::get_db_block] getDieArea] xMax]) / $dbu}]
set column_east [lmap edges $column_edges { expr {double([lindex $edges 1]) / $dbu} }]
place_top_chain_ports $chain_columns [expr {$tile_count * $tile_ports}] $column_east \
    [strap_columns M7 $strap_m7 $die_margin $die_width]
check_constraints
check_scan_port_clocks

# port buffers
# Each port gets a buffer of its own, as at the tile. The setting, which the database keeps for the later stages,
# stops repairs from moving logic onto a port's net, which left nine ring inputs meeting logic directly in B4.
keep_port_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# repair and legalization
# scan_en is held by case analysis in the functional constraints, and repair leaves such a port's net
# unbuffered unless told, so it gets its own buffer tree here.
# Long nets get repeaters at placement already, since the global routes put some of them on the resistive lower
# layers of the crowded spine, where a 130 um bus segment reached 790 ps of slew in run B8.
estimate_parasitics -placement
repair_design_all_ports -max_wire_length $max_wire_length

# nets that detoured in run B18
# Their routes came out up to three times their pins' spanning tree, and the routed ECO could not route the slew
# repairs that followed. Each net that reaches one of their load pins is repaired against the ECO's slew limit
# divided by that ratio, one limit at a time, with every other net held. Loads on cells that synthesis named
# (_NNN_) are left out, since such a name falls on another cell once the netlist changes.
set block [ord::get_db_block]
set limits {}
set file [open $::env(FLOW_DIR)/top/$detour_list]
foreach line [split [string trim [read $file]] \n] {
    if {[string match #* $line]} continue
    set ratio [lindex $line 0]
    set limit [expr {max($detour_slew_floor, 10 * int($eco_slew_limit / $ratio / 10))}]
    foreach load [lrange $line 4 end] {
        set cut [string last / $load]
        set inst_name [string range $load 0 [expr {$cut - 1}]]
        if {[regexp {^_[0-9]+_$} $inst_name]} continue
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $load [expr {$cut + 1}] end]]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $limits $name] || $limit < [dict get $limits $name]} {
            dict set limits $name $limit
        }
    }
}
close $file
set by_limit {}
dict for {name limit} $limits {
    dict lappend by_limit $limit $name
}
set before [llength [$block getInsts]]
unset_case_analysis [get_ports {scan_en test_mode}]
foreach limit [lsort -integer -decreasing [dict keys $by_limit]] {
    set_max_transition $limit [current_design]
    set_dont_touch [get_nets *]
    unset_dont_touch [get_nets [dict get $by_limit $limit]]
    repair_design_all_ports
    unset_dont_touch [get_nets *]
}
set_max_transition $cell_slew_limit [current_design]
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "detours: [dict size $limits] nets repaired against [join [lsort -integer [dict keys $by_limit]] {, }] ps,\
    [expr {[llength [$block getInsts]] - $before}] cells added"

# spare cells
# Two lines of clusters run along the SRAM row, just outside the SRAMs' halo, and one cluster stands at the mean
# place of each bus stage, collector and oversize assembler after global placement (flow/spares.tcl). They come
# after the repairs above, which clear dont_touch on every net.
source $::env(FLOW_DIR)/spares.tcl
set sram_bottom {}
set sram_top {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    lappend sram_bottom [expr {double([$box yMin]) / $dbu}]
    lappend sram_top [expr {double([$box yMax]) / $dbu}]
}
lassign [core_box] core_left core_bottom core_right core_top
set points {}
foreach {side y} [list south [expr {[tcl::mathfunc::min {*}$sram_bottom] - $sram_halo - $spare_line_offset}]         north [expr {[tcl::mathfunc::max {*}$sram_top] + $sram_halo + $spare_line_offset}]] {
    foreach point [spare_grid [list $core_left $y $core_right $y] $spare_columns 1] {
        lappend points [list "$side of the SRAM row, [lindex $point 0]" [lindex $point 1] $y]
    }
}
set units {u_tex_stage1.* u_tex_stage2.*}
for {set k 0} {[llength [cells_centre "g_group\\\[$k\\\].u_collector.*"]]} {incr k} {
    lappend units "g_group\\\[$k\\\].u_collector.*" "g_group\\\[$k\\\].u_ovs_assembler.*"
}
foreach unit $units {
    set place [cells_centre $unit]
    if {![llength $place]} {
        fail "spares: no cells of [string map {\\ ""} $unit]"
    }
    lappend points [list "beside [string map {\\ "" .* ""} $unit]" {*}$place]
}
place_spare_clusters $points $sram_halo $results_dir/spares.txt
detailed_placement
improve_placement

# scan enable tree
# The port itself must drive only a few buffers, which fan out to the flops.
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set fanout [llength [$scan_enable getITerms]]
if {$fanout > $scan_enable_fanout} {
    fail "scan_en drives $fanout pins directly, more than $scan_enable_fanout"
}
puts "scan: scan_en drives $fanout pins directly"

# checks
check_legal_placement
check_macros
global_connect
check_supplies

# utilization over the spine
# The spine's free area is its rows less the SRAMs with their halos, and its cells are all but the macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
array set stage_x {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^u_tex_stage(\d)\.} [string map {\\ ""} [$inst getName]] -> stage]} {
        lappend stage_x($stage) [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
    }
}
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set summary [format "spine: cells %.0f um2 in %.0f um2 of rows, %.1f%%" $cell_area $row_area \
    [expr {100 * $cell_area / $row_area}]]
foreach stage {1 2} {
    set xs [lsort -real $stage_x($stage)]
    append summary [format "\ntexture bus stage %d: cells from %.1f to %.1f um, %.2f of the width" $stage \
        [lindex $xs 0] [lindex $xs end] [expr {([lindex $xs 0] + [lindex $xs end]) / 2 / $die_width}]]
}
puts $summary

# timing at the slow corner
estimate_parasitics -placement
report_stage 4_place 10
set file [open $results_dir/4_place.rpt a]
puts $file $summary
close $file

save_stage 4_place
