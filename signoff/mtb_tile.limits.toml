kind = "block"
kit = "asap7"
cells = 48000                  # twice the estimate of one tile

[limits]
ir_drop_pct = 0.5              # the tile's share of 2% a rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "gclk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["gclk", "rclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"
max = 9410                     # 68.58 x 137.16 um at 58% starting utilization
