include = "signoff/mtb_tile.limits.toml"
design = "designs/mtb_tile.json"

[files]
synth = "build/synth/mtb_tile/synth.v"
def = "build/pnr/mtb_tile/6_final.def"
gds = "build/pnr/mtb_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mtb_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtb_tile.sdc"]

# port budgets of the tile, 45% of the period each side of the boundary
[[timing.port]]
name = ["ring_*", "rrst_n"]
modes = ["func", "shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in layout"
