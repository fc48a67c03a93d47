kind = "block"
kit = "asap7"
cells = 36000                  # twice the estimate of the top's own cells

[limits]
ir_drop_pct = 1.5              # the top's share of 2% a rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 4.0   # counted for each SRAM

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

[[timing.port]]
name = ["tri0_*", "tri1_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["stamp*", "ovs_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["tex_in_*", "tex_out_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_tri_per_kcycle"
min = 1650                     # 99% of NUM_TILES / 6 with ten tiles, in triangles per 1000 cycles

[[goal]]
figure = "die_area_um2"
max = 135000                   # ten tiles in two rows of five around a spine at 52% starting utilization
