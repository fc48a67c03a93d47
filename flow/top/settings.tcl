set design mtb
set site asap7sc7p5t
set tile_master mtb_tile
set sram_master fakeregfile_128x64

# die
set die_margin 2.16
set channel_max 10.0
set channel_width 5.0
set die_area_max 135000
set track_step 0.144
set row_step 2.16
set spine_gap 1.0
set utilization 0.52

# spine
# A multiple of the row step, or "ceiling" for the most that the die area ceiling leaves. With the repairs ahead of
# detailed routing, 73.44 um routed clean and took its ECO (runs B27 and B31), but the routes left queue 0's read
# data 23 ps short of setup before the ECO and 70 ps after it, and 75.60 um missed setup by 53 ps at global route
# (B32), so the spine keeps the ceiling.
set spine_height ceiling

# macros in the spine
set sram_halo 1.08
set sram_gap 5.4
set distributor_width 12.0
set bus_region_width 12.0
set ring_region_width 12.0
set tin_band 12.96
# stamp queue pairs stand beside the triangle queues, the inner one of each half at stamp_pair_clearance
# from the queue's end and the outer one stamp_pair_spacing further out, which leaves some 20 um between the
# pin edges that face each other
set stamp_pair_clearance 17.0
set stamp_pair_spacing 41.0
# each tile's 64 chain ports sit on the block edge above its own scan pins and the channel beside them
set scan_stretch_west 12.0
set scan_stretch_east 3.0
set north_stretch 200.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_restarts 10
# Global routing leaves a share of M6 free over the SRAMs of the worst column (92.7 and 106.5 um across, 2,080
# wires in run B18), where the last violations of B18's routes and its ECO's sat.
set track_reserve_layer M6
set track_reserve 0.15
set track_reserve_x {85.0 114.0}

# power grid
set strap_m5 {0.12 0.072 4.32 1.08}
set strap_m6 {0.288 0.096 10.8 2.0}
set strap_m7 {0.544 0.256 10.8 5.0}
set strap_m8 {1.6 1.0 5.4 1.0}
set strap_m9 {1.6 1.0 5.4 1.0}
# The SRAMs' own M5 straps stand 4.32 um apart: at 2.16 um they closed a fifth of the M5 tracks over the SRAMs,
# where the top's wires cross, and detailed routing did not close there.
set sram_strap_m5 {0.12 0.072 4.32 0.5}
# each SRAM's own straps, for the via sites that carry its current down to its M4 bars
set sram_strap_m6 {0.288 0.096 5.4 1.0}
set sram_strap_m7 {0.544 0.256 2.7 1.0}
set bump_pitch 30.0
set bump_pad 16.0
set sram_bump_gap 20.0
set sram_bump_pitch 20.0

# placement and scan
set max_wire_length 80
# nets that came out longer than their pins' spanning tree in run B18, and the lowest slew limit that they get
set detour_list detours_b18.txt
set detour_slew_floor 130
# The top's rclk flops take its last chain, as the constraints time them, and its gclk flops every chain before it.
set place_density 0.65
set chain_max 300
set rclk_chain_count 1
# the rclk chain stays in the column of the ring's flops, and each column's chain ports take a stretch of the south
# edge west of the tiles' own
set rclk_chain_column 0
set top_scan_stretch 12.0
set scan_enable_fanout 16

# clock tree
# The trunk and taps use the strongest low-threshold buffers, and each column's register root starts the tree
# that the tree builder grows below it.
set trunk_master BUFx16f_ASAP7_75t_L
set tap_master BUFx12f_ASAP7_75t_L
set column_master BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_skew 30
set delay_master BUFx4_ASAP7_75t_L
set sram_clock_buffer BUFx4_ASAP7_75t_L
set balance_step 20.0
set balance_rounds 8
set balance_sample 7

# timing repair
# Hold is repaired at the clock tree and at global route to the routed ECO's own margins below, and slew at global
# route to the ECO's limit. With 3 ps more hold margin and slew at 240 ps there, 1,596 slew buffers and the hold
# buffers left the beats and the bus outputs 90 to 168 ps short of setup (runs B28, B30).
set setup_margin 5
set hold_margin 12
set port_hold_margin 20
set grt_slew_limit 270
# The routed ECO takes the endpoints under its margins after extraction, and the pins over a slew limit 50 ps below
# the cells' own 320 ps, since its new routes can add a few ps to a net that was just inside it (run B12).
# Sign-off's own extraction reads hold a few ps below this flow's, and a path from an input port has no common
# clock path to cancel the difference on the trunk's long wires, so those paths get a wider margin.
set eco_hold_margin 12
set eco_port_margin 20
set cell_slew_limit 320
set eco_slew_limit 270

# spare cells
# The 33,185 synthesized cells take about 1% in 38 clusters of nine: 14 on each side of the SRAM row and one beside
# each of the ten units that the plan names (two bus stages, four collectors, four oversize assemblers). The lines
# stand 4 um outside the SRAMs' halo, at a pitch of 26.2 um along the row. Just outside the halo they left the
# spine's edge 29.5 um from the nearest cluster at placement; 4 um out, the edge and the middle of the SRAM row's
# gaps both lie within about 27 um, inside the 30 um reach that the plan asks for.
set spare_columns 14
set spare_line_offset 4.0
set spare_reach 30.0
