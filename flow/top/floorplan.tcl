source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tracks.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_libraries $::env(TILE_LEF) $::env(TILE_LIB)
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    expr {double($value) / $::dbu}
}
proc snap_up {value step} {
    expr {$step * ceil($value / $step - 1e-9)}
}
set tile [[ord::get_db] findMaster $tile_master]
set sram [[ord::get_db] findMaster $sram_master]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]

# width
# Six tiles and five plain channels. Each channel is the widest under channel_max that keeps every tile on the
# 0.144 um step.
set tile_step [expr {$track_step * floor(($tile_width + $channel_max) / $track_step + 1e-9)}]
set channel [expr {$tile_step - $tile_width}]
set die_width [expr {2 * $die_margin + [snap_up [expr {5 * $tile_step + $tile_width}] 0.054]}]

# spine height
# By area: the top's cells, with the growth of their flops into scan flops, at the starting utilization, and
# the 18 SRAMs with their halos, over the width of the spine.
#   spine = ((cell area + scan growth) / utilization + SRAM area) / spine width
# By tracks, through an SRAM column: an upright SRAM closes M1 to M4 over 33.6 um, so every west-to-east wire
# that stays in the spine crosses it on M6 (0.064 um a track, less the share of the M6 straps) or on M2 and M4 in
# the rows beside it (7 tracks in 0.27 um and 1 in 0.048 um). With track_use of these tracks in reach,
#   spine_tracks / track_use = spine x (1 - M6 strap share) / 0.064 + (spine - SRAM with halos) x (7 / 0.27 + 1 / 0.048)
# The spine's cross-section carries the texture bus (530), both distributor lanes (640), the tiles' scan wires
# from the west edge (up to 768) and the top's own logic. A global route of the top on a 75.6 um spine counted
# 3,250 tracks across the SRAM columns, 112% of M4 and 104% of M6 there, and detailed routing failed over them,
# so spine_tracks is that count. With track_use at 0.8 this gives 93.7 um, and 95.04 um on the row step: 1,380
# M6 tracks and 2,770 M2 and M4 tracks in the 59.3 um beside an SRAM, 4,150 in all.
set cell_area 0.0
set scan_growth 0.0
set srams {}
set tiles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
        lappend srams $inst
        continue
    }
    if {[$master getName] eq $tile_master} {
        lappend tiles $inst
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    set twin [scan_twin [$master getName]]
    if {$twin ne "NULL"} {
        set scan_growth [expr {$scan_growth + [microns [expr {[$twin getWidth] - [$master getWidth]}]] * \
            [microns [$master getHeight]]}]
    }
}
set spine_width [expr {$die_width - 2 * $die_margin}]
set sram_area [expr {[llength $srams] * ($sram_width + 2 * $sram_halo) * ($sram_height + 2 * $sram_halo)}]
set spine_by_area [expr {(($cell_area + $scan_growth) / $utilization + $sram_area) / $spine_width}]
lassign $strap_m6 m6_width m6_spacing m6_pitch m6_offset
set m6_share [expr {2 * ($m6_width + $m6_spacing) / $m6_pitch}]
set beside_tracks [expr {7 / 0.27 + 1 / 0.048}]
set spine_by_tracks [expr {($spine_tracks / $track_use + ($sram_height + 2 * $sram_halo) * $beside_tracks) /
    ((1 - $m6_share) / 0.064 + $beside_tracks)}]
set lane_band [expr {$lane_tracks * 0.064 / ($track_use * (1 - $m6_share))}]
set spine [snap_up [expr {max($spine_by_area, $spine_by_tracks, $sram_height + 2 * $sram_halo)}] $row_step]
puts [format "floorplan: cells %.0f um2, scan growth %.0f um2, %d SRAMs %.0f um2 with halos" \
    $cell_area $scan_growth [llength $srams] $sram_area]
set beside [expr {$spine - $sram_height - 2 * $sram_halo}]
puts [format "floorplan: spine by area %.1f um, by tracks %.1f um, taken %.2f um; lane bands %.1f um" \
    $spine_by_area $spine_by_tracks $spine $lane_band]
puts [format "floorplan: across an SRAM column %d M6 tracks, and %d M4 and %d M2 tracks in %.2f um of rows" \
    [expr {int($spine / 0.064 * (1 - $m6_share))}] [expr {int($beside / 0.048)}] [expr {int($beside / 0.27 * 7)}] \
    $beside]

# height
# The spine's rows start on a multiple of 2.16 um, where rows and M4 tracks coincide, so that SRAM pins land on
# tracks. The north row mirrors the south row about the spine.
set spine_bottom [snap_up [expr {$die_margin + $tile_height + $spine_gap}] $row_step]
set spine_top [expr {$spine_bottom + $spine}]
set north_row [expr {$spine_top + $spine_bottom - $die_margin - $tile_height}]
set die_height [expr {$north_row + $tile_height + $die_margin}]
set core [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]
puts [format "floorplan: die %.3f x %.3f um (%.2f:1), tiles %.3f x %.3f um, channels %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $tile_width $tile_height $channel]

# The core spans the tiles, which keeps them and the grid over them inside it, but rows stay in the spine only:
# channels and margins are plain.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $site
foreach row [$block getRows] {
    set y [microns [lindex [$row getOrigin] 1]]
    if {$y < $spine_bottom - 0.001 || $y > $spine_top - 0.27 + 0.001} {
        odb::dbRow_destroy $row
    }
}
puts "floorplan: [llength [$block getRows]] rows in the spine"
make_kit_tracks M9

# tiles
# Tiles 0 to 5 form the south row from west to east, R0 with their pins facing north. Tiles 6 to 11 form the
# north row from east to west, mirrored (MX) so that their pins face south, as the ring runs.
proc plain {name} {
    string map {\\ ""} $name
}
foreach inst $tiles {
    if {![regexp {g_tile\[(\d+)\]} [plain [$inst getName]] -> index]} {
        fail "tile [$inst getName] has no index"
    }
    if {$index < 6} {
        set column $index
        set y $die_margin
        set orientation R0
    } else {
        set column [expr {11 - $index}]
        set y $north_row
        set orientation MX
    }
    set x [expr {$die_margin + $column * $tile_step}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# SRAMs
# They stand upright, R0 with pins west or MY with pins east, and never turn by 90 degrees, since their fins
# must run along the rows as the cells' do. All 18 stand in one row on the spine's centre line, so that a
# channel of full M2, M4 and M6 tracks runs the whole width above them and another below. The tiles' pins land
# in these channels and not over an SRAM, the north row's interfaces and lane in the north channel and the south
# row's in the south one, and the bus and lanes pass the SRAMs beside them.
# The triangle queues' ten flank the distributor at the middle, queue 0 west of it with pins east and queue 1
# east of it with pins west. Each stamp queue's pair stands back to back (pins outward) below the middle of its
# three tiles, the south groups' pairs west of the middle tile and the north groups' pairs east of it.
set middle [expr {$die_width / 2}]
set sram_pitch [expr {$sram_width + $sram_gap}]
set sram_y [expr {$spine_bottom + $row_step * round(($spine - $sram_height) / 2 / $row_step)}]
set sram_boxes {}
set queue_span {}
# An SRAM's pins are M4 stubs on its pin edge, reached through M5 vias just inside that edge. With the west pin
# edge of an R0 SRAM at 0, 0.006 or 0.036 um past the M5 pitch of 0.048 um, the router left some 400 violations at
# each one's pins. At 0.024 um it left 129 in the whole top but ended its wires barely inside 228 pins, and at
# 0.042 um the top routed clean. An R0 SRAM therefore moves west to 0.042 um past that pitch on the 0.054 um site
# step, which is 0.378 um past a multiple of 0.432 um. MY SRAMs routed cleanly at every offset.
proc place_sram {inst x y orientation} {
    if {$orientation eq "R0"} {
        set x [expr {0.378 + 0.432 * floor(($x - 0.378) / 0.432)}]
    } else {
        set x [expr {0.054 * round($x / 0.054)}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend ::sram_boxes [list $x $y [expr {$x + $::sram_width}] [expr {$y + $::sram_height}]]
}
foreach inst $srams {
    set name [plain [$inst getName]]
    if {[regexp {u_tri_queue(\d)\..*g_bank\[(\d+)\]} $name -> queue bank]} {
        if {$queue == 0} {
            set x [expr {$middle - $distributor_width / 2 - $bank * $sram_pitch - $sram_width}]
            place_sram $inst $x $sram_y MY
        } else {
            set x [expr {$middle + $distributor_width / 2 + $bank * $sram_pitch}]
            place_sram $inst $x $sram_y R0
        }
        lappend queue_span {*}[lindex $sram_boxes end]
    } elseif {[regexp {g_group\[(\d+)\]\.u_stamp_queue\..*g_bank\[(\d+)\]} $name -> group bank]} {
        # group 0 is tiles 0 to 2 (south, west), 1 is 3 to 5 (south, east), 2 is 6 to 8 (north, east) and
        # 3 is 9 to 11 (north, west)
        set west [expr {$group in {0 3}}]
        set south [expr {$group in {0 1}}]
        set center [expr {$die_margin + ($west ? 1 : 4) * $tile_step + $tile_width / 2}]
        set center [expr {$center + ($south ? -1 : 1) * $stamp_queue_offset}]
        if {$bank == 0} {
            place_sram $inst [expr {$center - $sram_width - 0.11}] $sram_y R0
        } else {
            place_sram $inst $center $sram_y MY
        }
    } else {
        fail "SRAM [$inst getName] belongs to no queue"
    }
}

# keep-outs
# No rows run under an SRAM or its halo, nor under the gaps between the triangle queues' SRAMs, since the pins
# of a bank face each gap and need all of it to reach M5 and the channels. The rows are cut there rather than
# blocked, so that every row piece ends in a tap cell of its own.
proc cut_rows {x1 y1 x2 y2} {
    foreach row [$::block getRows] {
        lassign [$row getOrigin] origin_x origin_y
        set site [$row getSite]
        set step [$row getSpacing]
        set count [$row getSiteCount]
        set end_x [expr {$origin_x + $count * $step}]
        set left [expr {round($x1 * $::dbu)}]
        set right [expr {round($x2 * $::dbu)}]
        if {$origin_y < round($y1 * $::dbu) || $origin_y >= round($y2 * $::dbu)} continue
        if {$right <= $origin_x || $left >= $end_x} continue
        set west_sites [expr {max(0, ($left - $origin_x) / $step)}]
        set east_first [expr {min($count, ($right - $origin_x + $step - 1) / $step)}]
        set name [$row getName]
        set orient [$row getOrient]
        set direction [$row getDirection]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $::block ${name}_w $site $origin_x $origin_y $orient $direction $west_sites $step
        }
        if {$east_first < $count} {
            odb::dbRow_create $::block ${name}_e $site [expr {$origin_x + $east_first * $step}] $origin_y $orient \
                $direction [expr {$count - $east_first}] $step
        }
    }
}
set row_bottom [expr {$sram_y - $sram_halo}]
set row_top [expr {$sram_y + $sram_height + $sram_halo}]
foreach sram_box $sram_boxes {
    lassign $sram_box left bottom right top
    cut_rows [expr {$left - $sram_halo}] $row_bottom [expr {$right + $sram_halo}] $row_top
}
set xs [lsort -real [concat {*}[lmap {x1 y1 x2 y2} $queue_span { list $x1 $x2 }]]]
set west_end [lindex $xs 0]
set east_end [lindex $xs end]
cut_rows $west_end $row_bottom [expr {$middle - $distributor_width / 2}] $row_top
cut_rows [expr {$middle + $distributor_width / 2}] $row_bottom $east_end $row_top
puts [format "floorplan: SRAM row from %.2f to %.2f um, queues from %.1f to %.1f um" $sram_y \
    [expr {$sram_y + $sram_height}] $west_end $east_end]

# texture bus stages
# Each stage's registers are held in a band of the spine at one third and two thirds of the width, so that the
# three bus segments are equally long.
foreach stage {1 2} {
    set x [expr {$die_width * $stage / 3.0}]
    set box [list [expr {$x - $bus_region_width / 2}] $spine_bottom [expr {$x + $bus_region_width / 2}] $spine_top]
    foreach sram_box $sram_boxes {
        lassign $sram_box left bottom right top
        if {[lindex $box 0] < $right + $sram_halo && $left - $sram_halo < [lindex $box 2]} {
            fail "bus stage $stage at $x um overlaps an SRAM at $left um"
        }
    }
    set region [odb::dbRegion_create $block tex_stage$stage]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $region tex_stage$stage]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match u_tex_stage$stage.* [plain [$inst getName]]]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        fail "no cells of u_tex_stage$stage"
    }
    puts [format "floorplan: %d cells of u_tex_stage%d between %.1f and %.1f um" $members $stage \
        [lindex $box 0] [lindex $box 2]]
}
# lane stages at the tiles
# Each tile's own lane register stands in a band of the spine's rows next to its tin_data pins, which lie over
# the west 41 um of the tile's spine edge, so that the register's wires to the tile are short and equal.
foreach inst $tiles {
    regexp {g_tile\[(\d+)\]} [plain [$inst getName]] -> index
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    if {$index < 6} {
        set box [list $left $spine_bottom [expr {$left + 42.0}] [expr {$spine_bottom + $tin_band}]]
    } else {
        set box [list $left [expr {$spine_top - $tin_band}] [expr {$left + 42.0}] $spine_top]
    }
    set region [odb::dbRegion_create $block tin_stage$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $region tin_stage$index]
    set pattern "g_segment\\\[[expr {$index / 3}]\\\].u_segment.g_tile_stage\\\[[expr {$index % 3}]\\\].*"
    set members 0
    foreach member [$block getInsts] {
        if {[string match $pattern [plain [$member getName]]]} {
            $group addInst $member
            incr members
        }
    }
    if {$members < 320} {
        fail "only $members cells of tile $index's lane stage"
    }
}
puts "floorplan: lane stages held beside their tiles' pins"
check_macros

# pins
# Triangle and oversize ports leave north and stamp ports south, on M7 over the tile rows, clear of the M7
# straps. The bus enters west and leaves east at the spine, on M4 and M6 clear of the spine's M6 straps, with
# the ring, clocks and resets beside it on the west. The test ports sit west beside the tile rows on M6, each
# tile's chains beside its own row and the top's chains split between the rows next to the spine. Each triangle
# port's valid and ready pins stand at the end of its data pins nearest the queues in the middle.
proc strap_columns {layer strap origin limit} {
    lassign $strap width spacing pitch offset
    set columns {}
    for {set at [expr {$origin + $offset}]} {$at < $limit} {set at [expr {$at + $pitch}]} {
        lappend columns [list $layer [expr {$at - 0.2}] [expr {$at + 2 * $width + $spacing + 0.2}]]
    }
    return $columns
}
set m7_blocked [strap_columns M7 $strap_m7 $die_margin $die_width]
set m6_spine [strap_columns M6 $strap_m6 $spine_bottom $spine_top]
set m6_south [strap_columns M6 $strap_m6 $die_margin [expr {$die_margin + $tile_height}]]
set m6_north [strap_columns M6 $strap_m6 $north_row [expr {$north_row + $tile_height}]]

set pin_start [expr {$die_margin + 1}]
set pin_end [expr {$die_width - $die_margin - 1}]
spread_pins [ports_in_order {tri0_data tri0_valid tri0_ready ovs_valid ovs_data ovs_credit tri1_ready tri1_valid \
    tri1_data}] north $pin_start $pin_end M7 $m7_blocked

set quarter [expr {($pin_end - $pin_start) / 4}]
set position 0
foreach port {0 3 2 1} {
    set from [expr {$pin_start + $position * $quarter}]
    spread_pins [ports_in_order [list stamp${port}_valid stamp${port}_data stamp${port}_credit]] south \
        $from [expr {$from + $quarter}] M7 $m7_blocked
    incr position
}

spread_pins [ports_in_order {gclk grst_n rclk rrst_n ring_in_valid ring_in_data ring_ready ring_out_valid \
    ring_out_data tex_in_valid tex_in_tag tex_in_data}] west [expr {$spine_bottom + 0.5}] [expr {$spine_top - 0.5}] \
    {M4 M6} $m6_spine
spread_pins [ports_in_order {tex_out_valid tex_out_tag tex_out_data}] east [expr {$spine_bottom + 0.5}] \
    [expr {$spine_top - 0.5}] {M4 M6} $m6_spine

set tile_chains [llength [lsearch -all -regexp [lmap mterm [$tile getMTerms] { $mterm getName }] {^scan_in\[}]]
set scan_bits [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] { $bterm getName }] {^scan_in\[}]]
set tile_bits [expr {6 * $tile_chains}]
set top_first [expr {12 * $tile_chains}]
set top_half [expr {$top_first + ($scan_bits - $top_first) / 2}]
set south_scan {}
set north_scan {}
foreach {first last} [list 0 $tile_bits $top_first $top_half] {
    for {set bit $first} {$bit < $last} {incr bit} {
        lappend south_scan scan_in\[$bit\] scan_out\[$bit\]
    }
}
foreach {first last} [list $top_half $scan_bits $tile_bits $top_first] {
    for {set bit $first} {$bit < $last} {incr bit} {
        lappend north_scan scan_in\[$bit\] scan_out\[$bit\]
    }
}
spread_pins [concat $south_scan {scan_en}] west [expr {$die_margin + 1}] [expr {$die_margin + $tile_height - 1}] \
    M6 $m6_south
spread_pins [concat {test_mode} $north_scan] west [expr {$north_row + 1}] [expr {$north_row + $tile_height - 1}] \
    M6 $m6_north

set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fail "port [$bterm getName] has no pin"
    }
    incr placed
}
puts "floorplan: $placed pins placed"

save_stage 1_floorplan
