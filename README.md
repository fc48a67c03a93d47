# Waitsburg-MTB

Waitsburg-MTB is the microtriangle bound and stamp front end of a GPU raster engine, in ASAP7 at 1.125 GHz (gclk,
889 ps). It takes assembled triangles on two 320-bit ports, projects and snaps each vertex to signed 16.8, clamps the
subpixel bounding box to the scissor, tightens it against the MSAA sample region and sends boxes of up to four
aligned 2x2 stamps to four stamp ports. Larger boxes leave whole on the oversize port, empty boxes are culled and
triangles with w <= 0 are counted and dropped. Ten hardened tiles (`mtb_tile`) do the arithmetic and stamping in two
rows of five around a spine (`mtb`) that holds the triangle and stamp queues in 18 SRAMs, the distributor, the
collectors, the configuration ring and a 530-bit texture bus with exactly two register stages.

<img src="doc/pictures/mtb.png" alt="routed block" width="300"> <img src="doc/pictures/mtb_tile.png" alt="routed tile" width="110"> <img src="doc/pictures/spares_top.png" alt="block with its spare clusters" width="300"> <img src="doc/pictures/spares_tile.png" alt="tile with its spare clusters" width="110">

The routed block, 367.25 x 367.20 um, with its ten tiles around an 86.4 um spine, and one routed tile, 68.58 x
137.16 um; then the same two with their spare clusters in red (38 in the spine, 32 in the tile). All four are
drawn from the release run of release 2.1 (runs T14 and B40 of `runs/runs.rst`).

**Status: release 2.1, both levels give SIGNOFF PASS; two targets of the specification are open, the spine's
starting utilization and the block's size in placed cells.** Release 2.1 mends three faults of release 2.0. The
stamp and oversize ports now send in the cycle after the credit that ends a stall, where they were two cycles late.
A gclk reset no longer repeats a finished configuration apply or lets `ring_ready` fall again after it has risen.
The RTL's simulation checks are off in scan shift and capture. A block bench (`tests/units/mtb_block_tb.sv`) fails
on release 2.0 in each of its four runs and passes on release 2.1, and the block's sign-off requires it to catch a
patch that puts back each fault. One `make signoff SIGNOFF_RECORD=--record` from a clean checkout at commit 549a847
into an empty build folder, with the lock in reach of both levels, built both levels from synthesis and gave SIGNOFF
PASS for `mtb_tile` (run T14, 28 checks) and `mtb` (run B40, 31 checks) in 62 minutes on this machine's 15 cores and
47 GB. It then wrote the hand-off with its manifest, ran `make liberty-compare` and the project's own checks, which
passed but for the spine's starting utilization, 31.6% against 52%, the one open row in `signoff/pending`; the make
therefore ends with an error on that target, as planned, and `signoff run --release` was not run. The tile's netlist
and layout are the same as release 2.0's. After 549a847, commit aee7963 adds `make block-bench-netlist` to the
project's checks and to `make signoff`; it ran apart on the release layouts. The other later commits change
documents, records and pictures only.
Releases 2.0 (commit 3c96d5a), 1.3 (ceb9aca), 1.2 (0077ab9), 1.1 (c4ffd00) and 1.0 (7b5a3e7) are still built from
their commits.

## Targets and results

Figures come from the release run at commit 549a847: `signoff run ... --record` of the tile (run T14, excerpt in
`runs/excerpts/mtb_tile_signoff_t14.txt`) and of the block (run B40, `runs/excerpts/mtb_signoff_b40.txt`), and the
project's own checks on the same layouts (`runs/excerpts/project_checks_b40.txt`, `flat_timing_b40_ss.txt`,
`flat_timing_b40_ff.txt`, `coupling_b40.txt`, `spares_t14_b40.txt`, `count_gate_t14.txt`, `power_split_t14.txt`).
Recorded figures are in `runs/signoff.csv`; `runs/runs.rst` puts them beside release 2.0.

| Target (specification) | Tile | Block | Run |
|---|---|---|---|
| gclk 889 ps setup at SS, 5% OCV, 27 ps uncertainty | +32.2 ps | +45.1 ps (sign-off), +27.6 ps flat | T14, B40 |
| hold at FF and SS, 8 ps uncertainty | +9.7 ps | +11.3 ps (sign-off), +10.0 ps flat at FF | T14, B40 |
| walker loop positive in every tile instance, flat | | +119.8 ps in all ten at SS, +77.0 ps with the coupling estimate | B40 |
| gclk insertion at most 595 ps through both levels | | 468.1 ps flat at SS | B40 |
| gclk skew at most 100 ps through both levels | port registers within 8.1 ps of their mean, SS | 57.6 ps flat at SS, 43.9 ps at FF | T14, B40 |
| throughput at least 1650 triangles per 1000 cycles | 1661.2 (bench, RTL) | 1661.2 (bench, RTL) | T14, B40 |
| die area at most 9,410 um2 (tile) and 135,000 um2 (block) | 9,406 | 134,856 | T14, B40 |
| texture bus exactly two stages | | 2 (netlist trace) | B40 |
| SLVT at most 25% of cells | 7.1% | 3.8% top, 6.6% block | T14, B40 |
| static IR drop: tile 0.5%, top 1.5% | 0.22% | 1.29% worst rail | T14, B40 |
| starting utilization: tile 58%, top 52% over the spine | 59.4% (58 +- 2) | **31.6%** (open) | T14, B40 |
| channels between tiles at most 10 um | | 5.0 um | B40 |
| chains of at most 300 flops | 273 longest | 275 longest | T14, B40 |
| about 306,000 placed cells: twelve tiles of 24,000, a top of 18,000 | 34,957 placed, 29,032 synthesized | **65,963** top and **415,533** block placed (open), 33,145 top synthesized | T14, B40 |

The plan's own targets of release 2.0, measured again:

| Figure | Target | Result | Run |
|---|---|---|---|
| counts' power a tile at TT on the workload (registers, gate and leaf buffers, logic, rclk synchronizers and decode), by instance | at most 0.04 mW | 0.0327 mW | T14 |
| count gate's enable check, both modes, SS and FF | met | setup +124.6 ps, hold +111.7 ps, worst of the eight | T14 |
| spare cells, about 1% of each level's cells | about 1% | 288 of 29,032 (0.99%), 342 of 33,145 (1.03%) | T14, B40 |
| largest distance from a point of the rows to a spare of each kind | 20 um tile, 30 um spine | 13.2 um, 26.5 um | T14, B40 |

Power on the workload at TT: the tile 9.69 mW, the block 310.9 mW.

The block's aspect is 1.00:1, not the 3:2 of the requirements, which belongs to rows of six tiles. Ten 1:2 tiles in
two rows of five are 1.41:1 before any spine, and 3:2 at the spine's height would need 551 um of width, far over the
die area of the specification. The texture bus ports therefore sit in the middle of the west and east edges, on the
spine (`doc/integration.rst`).

## Closed and open

Closed in release 2.1:

- Stamp and oversize ports: a credit returned in a cycle allows a send in that cycle, so a port restarts in the
  cycle after the credit that ends a stall and keeps one item a cycle for any return within its depth. The stamp
  queues' SRAMs read ahead of the pop and the port registers load off the credit, so the credit inputs reach
  registers only (the worst, `stamp0_credit` to its count, at +45.1 ps in B40).
- Configuration apply: a gclk reset returns an apply under way to idle, to run again for the request still held,
  and keeps the acknowledge of a finished one until the ring side drops its request, so no apply runs twice and
  `ring_ready` stays high once risen.
- The RTL's simulation checks are off while `test_mode` is high; functional operation after test mode starts with
  a reset (`doc/plan.rst`, configuration).
- The block bench `tests/units/mtb_block_tb.sv`, an extra bench of `mtb` that sign-off runs in its coverage and
  mutants checks and `make block-bench` on the simulator: its four runs fail on release 2.0 and pass on release 2.1
  (`runs/runs.rst`, release 2.1), and the faults `credit_registered`, `apply_ack_reset` and `checks_in_test_mode`
  each fail it in the block's sign-off.
- The block bench on the final netlists of both levels (`make block-bench-netlist`), since sign-off's gate-level
  simulation runs the top-level bench alone: its four runs from two random starts each pass on the release layouts,
  the scan run through the real chains, and the stamp run fails on release 2.0's synthesized top
  (`runs/excerpts/block_bench_netlist_b40.txt`, commit aee7963).
- The specification's open points on ring resets, read-ahead, ring routing, `drop_count`'s upper bits, the rate
  window, clock periods, a stopped `rclk` and the crossing exceptions of a flat analysis are stated in
  `doc/interface.rst`, `doc/plan.rst` and `doc/integration.rst`.
- Both levels from synthesis with SIGNOFF PASS, the hand-off with its manifest, `make liberty-compare` (the block's
  model within 1.3 ps of flat timing, the tile's within 0.5 ps), flat timing of all ten instances, the scan shift
  through all 386 chains, the four-state run of both levels, the tile's routed netlist proved equal to the RTL, and
  the targets check but for the spine.
- CI: `ci: 3 passed, 0 failed` on a fresh clone at commit 549a847 with an empty HOME, a bare environment and no lock
  beside it, in 14.3 minutes while the block's working sign-off shared the machine (`runs/excerpts/ci_549a847.txt`).

Release 2.0 closed the counts in the sources, the count gate, the spares at both levels, the tile's fixed die and
the power split, which release 2.1 keeps unchanged.

Open:

- Spine starting utilization (`targets_check`, `floorplan_check` in `signoff/pending`): 31.6% against the 52% of the
  specification, unchanged since release 1.2, where its count, the runs of each move and the next step are recorded.
- Size: B40 places 415,533 standard cells (taps, fillers, decaps and SRAMs left out) against the specification's
  about 306,000, 36% over, and the top 65,963 against about 18,000; a tile places 34,957 against 24,000. Synthesis
  gives 29,032 a tile and 33,145 for the top, so most of the excess is added in layout, above all by hold repair:
  16,368 hold buffers in the top (6,826 on paths into scan inputs, 3,528 into SRAM pins) and 3,012 in each tile
  (`runs/runs.rst`, placed cells). None of the project's checks holds the count to a limit, so it has no row in
  `signoff/pending`.
- Mutant survivors: the tile's three in release 1.2's logic (`mtb_sequencer.sv` line 55, `mtb_bounds.sv` line 149,
  `mtb_input_buffer.sv` line 195); at the block release 1.2's four, argued equivalent and not proved
  (`runs/runs.rst`, M2), and bit 29 of tile 7's `cull_count` held at 0, which no run reaches since a run offers
  under 1,024 triangles a tile (review Y5). The top-level bench is locked and no further test was written for them;
  all lie within the bars.
- The metal-only ECO that would use the spares is planned, not built: nothing in the flow yet holds the wires of the
  nets that such an ECO leaves alone (`doc/plan.rst`, release 2.0).
- The internal credit links (distributor to tiles, tiles to collectors) still take a returned credit a cycle or more
  before a send can use it. The interface's restart rule names the stamp ports alone, and the round trip from which
  `doc/plan.rst` derives `TILE_DEPTH` counts those cycles; the tiles' output links were not measured against such a
  rule.

## Building and testing

Tools needed: the ASAP7 kit and flow scripts at `$FLOW_HOME` (`/opt/orfs/flow` where it is unset), OpenROAD,
KLayout, Verilator, Python 3, and the machine's `signoff` command, which is the project's sign-off. The team's
synthesis, place-and-route, simulation and equivalence tools are named, with versions and the step each runs, in
`tools/README.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | model self-check, testbench with mutants and coverage at both levels, the tile through placement with its spares and checks, the flow's stages and the project's checks shown to stop on bad inputs, equivalence of the placed netlist, early sign-off of both levels, floorplan targets; closes with `ci: N passed, M failed` |
| `make cases` | regenerates the vector sets from the model |
| `make block-bench` | the block bench's four runs on the simulator, each to end on BENCH PASS |
| `make pnr-tile`, `make pnr-top` | each level to GDS, spares included |
| `make signoff` | the release from the committed files: both levels to GDS, the full sign-off of the tile beside the top's layout, then the block's, the hand-off with `make liberty-compare`, and the project's own checks; `SIGNOFF_RECORD=--record` writes the figures to `runs/signoff.csv` |
| `make handoff` | the hand-off views of both levels, the walker loop report and the manifest, in `build/handoff/`; `make liberty-compare` then times port paths through each Liberty model and flat |
| `make floorplan-check scan-sim-tile scan-sim-top four-state flat-timing coupling-estimate block-bench-netlist targets-check` | the project's own checks (`scripts/README.rst`) |
| `make spare-report`, `make count-gate-report`, `make power-split` | the spare inventory of both levels against the plan's reach, the count gate's enable check from the tile's sign-off, and the tile's power split by cause from sign-off's instance power |
| `make equiv-tile-placed`, `make equiv-tile-routed` | equivalence of the placed and the routed tile with the RTL |
| `make doc-pictures` | the pictures above, from the final DEFs |

Earlier releases are built from their own commits with their own `make signoff`: release 1.3 at commit ceb9aca (the
ECO configurations `mtb_tile_eco` and `mtb_eco`, runs T10 and B36), 1.2 at 0077ab9 (runs T8 and B34), 1.1 at
c4ffd00 (runs T7 and B26) and 1.0 at 7b5a3e7 (runs T6 and B15). Their commits carry their scripts, patches and
records; main no longer holds release 1.3's `eco/` folder and ECO stages.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | plan (specification, floorplan, clocking, releases 1.3, 2.0 and 2.1), interface, design review, integration notes, pictures |
| `rtl/` | SystemVerilog, one module per file; `rtl/model/` the SRAM's simulation model |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench (equal to the locked copy) |
| `tests/` | vector sets (`cases/`), unit tests of the arithmetic and the tile and the block bench (`units/`), and deliberate faults (`faults/`) |
| `constraints/` | SDC of each level, both modes |
| `flow/` | floorplan, grid, scan, spare cells, placement, clock tree, routing, GDS, view and hand-off scripts |
| `scripts/` | the project's own checks, the hand-off reports, the power split and the CI driver |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, records, report excerpts, pictures of the spine attempts and recorded figures |
| `tools/` | tool-specific make include, synthesis script, hooks, mutant proofs and versions |
