include = ["signoff/mtb.limits.toml", "signoff/mtb_power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/mtb/synth.v"
def = "build/pnr/mtb/6_final.def"
gds = "build/pnr/mtb/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mtb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtb.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/model/fakeregfile_128x64.sv"]

[[macro]]
name = "mtb_tile"
lef = "build/pnr/mtb_tile/mtb_tile.lef"
gds = "build/pnr/mtb_tile/6_final.gds"
lib = { slow = "build/pnr/mtb_tile/mtb_tile_ss.lib", typical = "build/pnr/mtb_tile/mtb_tile_tt.lib", fast = "build/pnr/mtb_tile/mtb_tile_ff.lib" }

# runs of the credit restart on the stamp and oversize ports, a gclk reset against the apply handshake, and scan
# shift and capture between traffic
[[extra_bench]]
top = "mtb_block_tb"
files = ["tests/units/mtb_block_tb.sv"]
plusargs = ["+test=stamp_credit +cases=tests/cases", "+test=ovs_credit +cases=tests/cases",
            "+test=apply_reset +cases=tests/cases", "+test=scan +cases=tests/cases"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in layout"

[[rebuilt]]
committed = "signoff/mtb_power.toml"
built = "build/pnr/mtb/power_sources.toml"

[[crossing]]
scheme = "synchroniser"
from = ["u_apply_ctrl.apply_ack", "u_apply_ctrl.apply_busy", "u_ring_top.apply_request"]
reason = "four-phase handshake of the configuration apply between the ring and gclk"

[[crossing]]
scheme = "reset"
from = ["grst_n", "rrst_n"]
reason = "port resets, asserted asynchronously and released through the reset synchronizers; the register stages after each synchronizer are cleared by the port reset too and load only the synchronizer's output, so their release stays synchronous"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs reach only the scan flops' SI pins, which scan_en at 0 deselects in functional operation"

# the testbench catches a count gate that misses the reset
[[fault]]
patch = "tests/faults/count_gate_no_reset.patch"
fails = "bench"

# The block bench catches a port that registers its credits, a gclk reset that repeats a finished apply, and
# checks that judge scan shift and capture. Sign-off's bench check runs the top-level bench alone, so each of these
# runs the block bench through its own make target.
[[fault]]
patch = "tests/faults/credit_registered.patch"
command = "make block-bench"
says = "stamp0_valid low at edge"

[[fault]]
patch = "tests/faults/apply_ack_reset.patch"
command = "make block-bench"
says = "ring_ready fell at rclk edge"

[[fault]]
patch = "tests/faults/checks_in_test_mode.patch"
command = "make block-bench"
says = "mtb_collector.sv:228"
