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

# test_mode reaches the tile for the common test interface, but the tile has no synchronizer to bypass
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's resets arrive already synchronized, so no logic in the tile reads test_mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.drop_gray"]
reason = "the drop count crosses into rclk as a Gray code through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_cull_count.gray", "u_ring_node.u_oversize_count.gray"]
reason = "the cull and oversize counts cross into rclk as Gray codes through two-stage synchronizers"

[[crossing]]
scheme = "static"
from = ["u_ring_node.committed"]
to = ["u_ring_node.shadow"]
reason = "the shadows load the committed copies only on cfg_apply, and no commit can change them before the apply has finished"

[[retimed]]
registers = ["u_recip.*"]
reason = "synthesis names the staged arrays of the reciprocal apart from the RTL's reading; the unit is proved equal by the equivalence run of the synthesized and placed tile"

# the testbench catches a count gate that misses the reset or an outcome, and a count read off by one
[[fault]]
patch = "tests/faults/count_gate_no_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/count_gate_no_cull.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cull_off_by_one.patch"
fails = "bench"
