set design mtb_tile
set site asap7sc7p5t

# die and core
# the outline is locked, and the starting utilization is reported against its target
set die_width 68.58
set die_height 137.16
set utilization 0.58
set utilization_tolerance 0.02
set core_margin 1.08

# M5 supply straps
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 4.32
set strap_offset 1.08

# routing
set signal_layers M2-M5
set grt_slew_limit 290
set cell_slew_limit 320
set clock_layers M4-M5
set pin_layers {M3 M5}

# placement and scan
# chain numbering by clock, which the constraints' scan port timing must match
set place_density 0.70
set chain_max 300
set chain_clocks {gclk 29 rclk 3}

# spare cells
# The 29,032 synthesized cells take about 1% in 32 clusters of nine. Four columns by eight rows over the core
# (66.42 x 135.00 um) give grid cells of 16.6 x 16.9 um, whose corners lie 11.8 um from their centre, well inside
# the 20 um reach that the plan asks for.
set spare_columns 4
set spare_rows 8
set spare_reach 20.0
