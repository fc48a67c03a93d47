include = ["signoff/mtb.limits.toml", "signoff/mtb_power.toml"]
name = "mtb_eco"
design = "designs/mtb_eco.json"
patience = 3

[files]
synth = "build/synth/mtb/synth.v"
def = "build/eco/pnr/mtb/6_final.def"
gds = "build/eco/pnr/mtb/6_final.gds"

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
lef = "build/eco/pnr/mtb_tile/mtb_tile.lef"
gds = "build/eco/pnr/mtb_tile/6_final.gds"
lib = { slow = "build/eco/pnr/mtb_tile/mtb_tile_ss.lib", typical = "build/eco/pnr/mtb_tile/mtb_tile_tt.lib", fast = "build/eco/pnr/mtb_tile/mtb_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in layout"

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

# release 1.2's routed top, unchanged, with the tile's new views
# The start is release 1.2's top as its routed ECO stage left it, since its final DEF, which the ECO's top stage
# reproduces byte for byte, is the layout under judgement; the final stage only drops the placement guides.
[frozen]
start = "build/pnr/mtb/6_3_eco.def"
keep = ["netlist", "placement", "pins", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the top takes the changed tile as a hardened block and keeps its own layout"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# the patched testbench catches a cull count that is off by one
[[fault]]
patch = "tests/faults/eco_cull_off_by_one.patch"
build = "make eco-src"
fails = "bench"
