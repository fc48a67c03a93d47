# Waitsburg-MTB

Waitsburg-MTB is the microtriangle bound and stamp front end of a GPU raster engine, in ASAP7 at 1.125 GHz (gclk,
889 ps). It takes assembled triangles on two 320-bit ports, projects and snaps each vertex to signed 16.8, clamps the
subpixel bounding box to the scissor, tightens it against the MSAA sample region and sends boxes of up to four
aligned 2x2 stamps to four stamp ports. Larger boxes leave whole on the oversize port, empty boxes are culled and
triangles with w <= 0 are counted and dropped. Ten hardened tiles (`mtb_tile`) do the arithmetic and stamping in two
rows of five around a spine (`mtb`) that holds the triangle and stamp queues in 18 SRAMs, the distributor, the
collectors, the configuration ring and a 530-bit texture bus with exactly two register stages.

<img src="doc/pictures/mtb.png" alt="routed block" width="300"> <img src="doc/pictures/mtb_tile.png" alt="routed tile" width="110">

The routed block, 367.25 x 367.20 um, with its ten tiles around an 86.4 um spine (run B34 of `runs/runs.rst`), and
one routed tile, 68.58 x 137.16 um (run T8).

**Status: release 1.2, both levels give SIGNOFF PASS; one target of the specification is open.** One
`make signoff SIGNOFF_RECORD=--record` from a clean checkout at commit 0077ab9 into an empty build folder, with the
lock in reach of both levels (runs T8 and B34, 81 minutes on this machine's 15 cores and 47 GB), gave SIGNOFF PASS
for `mtb_tile` (27 checks) and SIGNOFF PASS (30 checks) for `mtb`. The project's own checks on the same layouts
passed but for the spine's starting utilization, 31.6% against 52%, which stays open in `signoff/pending`, so the
design is not signed off and `signoff run --release` was not run. Release 1.2 moved the top's hold and slew repairs
ahead of detailed routing and taught the ECO to repair by threshold swaps. At 73.44 um the layout then routed clean
and its ECO routed too (run B31), but the routes left a read path of triangle queue 0 22.7 ps short of setup, and
75.60 um missed setup at global route and did not converge in detailed routing (B32), so the die stays at 134,856 um2 with the 86.40 um spine. On that spine
the same flow met setup by 97.6 ps at sign-off, and its ECO shrank from 1,372 cells to 29. Commits after 0077ab9
change documents, records, pictures and the pending rows only. Releases 1.1 (commit c4ffd00, runs T7 and B26) and
1.0 (commit 7b5a3e7, runs T6 and B15) are still buildable from their commits.

## Targets and results

Figures come from the clean-checkout run at commit 0077ab9: `signoff run ... --record` of the tile (run T8,
excerpt in `runs/excerpts/mtb_tile_signoff_t8.txt`) and of the block (run B34, `runs/excerpts/mtb_signoff_b34.txt`),
and the project's own checks on the same layouts (`runs/excerpts/flat_timing_ss.txt`, `flat_timing_ff.txt`,
`project_checks_b34.txt`). Recorded figures of both levels are in `runs/signoff.csv`.

| Target (specification) | Tile | Block | Run |
|---|---|---|---|
| gclk 889 ps setup at SS, 5% OCV, 27 ps uncertainty | +27.3 ps | +97.6 ps (sign-off), +21.3 ps flat | T8, B34 |
| hold at FF and SS, 8 ps uncertainty | +9.2 ps | +10.7 ps (sign-off), +10.0 ps flat at FF | T8, B34 |
| walker loop positive in every tile instance, flat | +96.9 ps alone | +96.9 ps in all ten, flat at SS | T8, B34 |
| gclk insertion at most 595 ps through both levels | 203 ps inside | 467.4 ps flat at SS | T8, B34 |
| gclk skew at most 100 ps through both levels | 21.5 ps inside | 68.8 ps flat at SS, 46.0 ps at FF | T8, B34 |
| throughput at least 1650 triangles per 1000 cycles | 1659.0 (bench, RTL) | 1659.0 (bench, RTL) | T8, B34 |
| die area at most 9,410 um2 (tile) and 135,000 um2 (block) | 9,406 | 134,856 | T8, B34 |
| texture bus exactly two stages | | 2 (netlist trace) | B34 |
| SLVT at most 25% of cells | 6.6% | 2.5% top, 6.0% block | T8, B34 |
| static IR drop: tile 0.5%, top 1.5% | 0.30% | 1.26% worst rail | T8, B34 |
| starting utilization: tile 58%, top 52% over the spine | 57.7% | **31.6%** (open) | T8, B34 |
| channels between tiles at most 10 um | | 5.0 um | B34 |
| chains of at most 300 flops | 269 longest | 274 longest | T8, B34 |
| about 306,000 cells in all | 28,030 synthesized | 33,185 top, 313,087 block | S2, B34 |

The block's aspect is 1.00:1, not the 3:2 of the requirements, which belongs to rows of six tiles. Ten 1:2 tiles in
two rows of five are 1.41:1 before any spine, and 3:2 at the spine's height would need 551 um of width, far over the
die area of the specification. The texture bus ports therefore sit in the middle of the west and east edges, on the
spine (`doc/integration.rst`).

## Closed and open

Closed in release 1.2:

- The top's repairs ahead of detailed routing (review case X2): slew at placement on the nets that detoured in
  B18's routes, by their measured length ratio (`flow/top/detours.tcl`, `flow/top/detours_b18.txt`), the clock
  gates' `scan_en` nets repaired at the clock tree, slew at global route only on the nets over the ECO's limit, hold
  at the clock tree and global route to the ECO's margins, a track reserve over the worst SRAM column, and the input
  ports' cones held through the last setup repair.
- The routed ECO repairs by threshold swaps and larger drives before it adds a cell, and stops above a ceiling of 600
  cells and 1,300 nets, the largest ECO seen to route clean at 73.44 um. On the release layout it took 29 cells and
  68 nets, against 1,372 cells in release 1.1.
- The 73.44 um spine rebuilt twice with these repairs (B27, B31) and 75.60 um once (B32), each with its record, cut
  table and pictures (`runs/runs.rst`, `runs/excerpts/cuts_b27.txt`, `cuts_b31.txt`, `runs/pictures`), and the plan's
  attempts table (`doc/plan.rst`, Block).
- Review cases X1 to X4 with results in `doc/design_review.rst`, and W2's result written as not run where it was not.
- The top-level scan shift's intermittent compile failure: the simulator's parallel build ran the tile's verilation
  twice into one folder, and the model is now compiled by a make of its own (`scripts/scan_shift_sim.py`). It passed
  inside the release run.
- The lock compared at both levels in the release run.
- Two code repeats removed: one chain order for stripes whose ends face north or south (`flow/scan.tcl`), and the
  shared setup of the two port scripts in `scripts/port_setup.tcl`.
- On the release layout: `make handoff` (23 views, manifest PASS), `make liberty-compare` (the block's inputs within
  1.0 ps of flat timing), `make coupling-estimate` (walker loop +75.1 ps at SS in the worst instance, every hold
  check positive) and flat timing of all ten instances (`doc/integration.rst`).
- CI on a clean clone with an empty HOME: `ci: 3 passed, 0 failed` at commit bb57eab in 12.6 minutes, and at
  0077ab9 in 16.6 minutes while the release run shared the machine.

Open:

- Spine starting utilization (`targets_check`, `floorplan_check` in `signoff/pending`): 31.6% against the 52% of the
  specification. The worst SRAM column has carried about 2,000 wires at every height tried, against about 1,520
  tracks at 80% use at the 58.32 um that 52% needs, after the moves that could take hundreds of wires off the spine
  (B10, B17 and B18, B19). With the repairs ahead of routing, 73.44 um routed and took its ECO (B31) but missed setup
  on the read data of triangle queue 0, which crosses the worst column over more than 400 um of wire. The plan names
  the next step: that read path shortened in the floorplan before the spine can fall.
- Four mutant survivors of the block are argued equivalent and not proved; the equivalence checker left all four
  undecided (`runs/runs.rst`, M2). They lie within the mutant bars.

## Building and testing

Tools needed: the ASAP7 kit and flow scripts at `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3, and the
machine's `signoff` command, which is the project's sign-off. The team's synthesis, place-and-route, simulation and
equivalence tools are named, with versions and the step each runs, in `tools/README.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | model self-check, testbench with mutants and coverage at both levels, the tile through placement with its checks, their bad inputs, equivalence of the placed netlist, early sign-off of both levels, floorplan targets; closes with `ci: N passed, M failed` |
| `make cases` | regenerates the vector sets from the model |
| `make pnr-tile`, `make pnr-top` | each level to GDS |
| `make handoff` | the hand-off views of both levels, the walker loop report and the manifest, in `build/handoff/`; `make liberty-compare` then times port paths through each Liberty model and flat |
| `make floorplan-check scan-sim-tile scan-sim-top four-state flat-timing targets-check` | the project's own checks (`scripts/README.rst`) |
| `make signoff` | every level from the committed files to GDS, the full sign-off of the tile beside the top's layout, then the block's, then the project's own checks; `SIGNOFF_RECORD=--record` writes the figures to `runs/signoff.csv`, after a change that moves them (81 minutes on this machine's 15 cores and 47 GB, runs T8 and B34) |
| `make coupling-estimate` | after `make signoff`, the coupling of the top's wires over each tile onto the tile's walker loop and port paths (`doc/integration.rst`) |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | plan (specification, floorplan, clocking), interface, design review, integration notes, pictures |
| `rtl/` | SystemVerilog, one module per file; `rtl/model/` the SRAM's simulation model |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench |
| `tests/` | vector sets (`cases/`) and unit tests of the arithmetic and the tile (`units/`) |
| `constraints/` | SDC of each level, both modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, GDS, view and hand-off scripts |
| `scripts/` | the project's own checks, the hand-off reports and the CI driver |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, records, report excerpts, pictures of the spine attempts and recorded figures |
| `tools/` | tool-specific make include, synthesis script, hooks, mutant proofs and versions |
