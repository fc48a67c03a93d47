# Waitsburg-MTB

Waitsburg-MTB is the microtriangle bound and stamp front end of a GPU raster engine, in ASAP7 at 1.125 GHz (gclk,
889 ps). It takes assembled triangles on two 320-bit ports, projects and snaps each vertex to signed 16.8, clamps the
subpixel bounding box to the scissor, tightens it against the MSAA sample region and sends boxes of up to four
aligned 2x2 stamps to four stamp ports. Larger boxes leave whole on the oversize port, empty boxes are culled and
triangles with w <= 0 are counted and dropped. Ten hardened tiles (`mtb_tile`) do the arithmetic and stamping in two
rows of five around a spine (`mtb`) that holds the triangle and stamp queues in 18 SRAMs, the distributor, the
collectors, the configuration ring and a 530-bit texture bus with exactly two register stages.

<img src="doc/pictures/mtb.png" alt="routed block" width="300"> <img src="doc/pictures/mtb_tile.png" alt="routed tile" width="110">

The routed block, 367.25 x 367.20 um, with its ten tiles around an 86.4 um spine (run B15 of `runs/runs.rst`), and
one routed tile, 68.58 x 137.16 um (run T6).

**Status: both levels give SIGNOFF PASS; one target of the specification is open.** One `make signoff SIGNOFF_RECORD=--record` from a clean checkout at commit 7b5a3e7
into an empty build folder (runs T6 and B15) gave SIGNOFF PASS for `mtb_tile` and SIGNOFF PASS (30 checks) for `mtb`. The
project's own checks then passed but for one target of the specification, the spine's starting utilization, 31.6%
against 52%, which three spine heights could not meet and which stays open in `signoff/pending`. So the design is
not signed off. Release 1.0 is that commit and that run, made from the best routed database with this item open;
`signoff run --release` was not run.

## Targets and results

Figures come from the clean-checkout run at commit 7b5a3e7: `signoff run ... --record` of the tile (run T6,
excerpt in `runs/excerpts/mtb_tile_signoff.txt`) and of the block (run B15, `runs/excerpts/mtb_signoff_b15.txt`),
and the project's own checks on the same layouts (`runs/excerpts/flat_timing_ss.txt`, `flat_timing_ff.txt`,
`project_checks_b15.txt`). Recorded figures of both levels are in `runs/signoff.csv`.

| Target (specification) | Tile | Block | Run |
|---|---|---|---|
| gclk 889 ps setup at SS, 5% OCV, 27 ps uncertainty | +27.3 ps | +54.2 ps (sign-off), +21.3 ps flat | T6, B15 |
| hold at FF and SS, 8 ps uncertainty | +9.2 ps | +3.3 ps (sign-off), +4.5 ps flat at FF | T6, B15 |
| walker loop positive in every tile instance, flat | +96.9 ps alone | +96.9 ps in all ten, flat at SS | T6, B15 |
| gclk insertion at most 595 ps through both levels | 203 ps inside | 468.1 ps flat at SS | T6, B15 |
| gclk skew at most 100 ps through both levels | 21.5 ps inside | 62.7 ps flat at SS, 50.1 ps at FF | T6, B15 |
| throughput at least 1650 triangles per 1000 cycles | 1659.0 (bench, RTL) | 1659.0 (bench, RTL) | T6, B15 |
| die area at most 9,410 um2 (tile) and 135,000 um2 (block) | 9,406 | 134,856 | T6, B15 |
| texture bus exactly two stages | | 2 (netlist trace) | B15 |
| SLVT at most 25% of cells | 6.6% | 2.4% top, 5.9% block | T6, B15 |
| static IR drop: tile 0.5%, top 1.5% | 0.30% | 1.26% VDD, 1.19% VSS | T6, B15 |
| starting utilization: tile 58%, top 52% over the spine | 57.7% | **31.6%** (open) | T6, B15 |
| channels between tiles at most 10 um | | 5.0 um | B15 |
| chains of at most 300 flops | 269 longest | 269 longest | T6, B15 |
| about 306,000 cells in all | 28,030 synthesized | 33,185 top, 313,087 block | S2, B15 |

The block's aspect is 1.00:1, not the 3:2 of the requirements, which belongs to rows of six tiles. Ten 1:2 tiles in
two rows of five are 1.41:1 before any spine, and 3:2 at the spine's height would need 551 um of width, far over the
die area of the specification. The texture bus ports therefore sit in the middle of the west and east edges, on the
spine (`doc/integration.rst`).

## Closed and open

Closed:

- Ten tiles: the top's RTL with stamp ports serving 3, 2, 3 and 2 tiles, the testbench with a check that every port
  carries items of each of its tiles and the review case V1, the workload at 1659 per 1000 cycles, and the plan's
  trace of the lost 0.5% to the collectors of the three-tile groups.
- The tile: SIGNOFF PASS on the ten-tile bench (T5, T6), with a layout byte-identical to the frozen one.
- The block: SIGNOFF PASS (B15) on a floorplan for two rows of five, derived in `doc/plan.rst` from a measured track
  budget through three spine heights, with each SRAM's supply designed in (drop 1.26% against the top's 1.5%).
- The project's own checks on B15 and T6: flat timing, scan shift through all 386 chains, four-state reset, and
  the floorplan and targets checks but the spine's utilization.
- `make handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels, the walker loop report
  and a manifest, with the integration notes in `doc/integration.rst`. It built all 23 views in the clean checkout
  of B15 after `make signoff`.
- One `make signoff` from a clean checkout into an empty build folder (T6, B15), and CI on a clean clone with an
  empty HOME (`ci: 3 passed, 0 failed` at commit fe0832a, 11.6 minutes).

Open:

- Spine starting utilization (`targets_check`, `floorplan_check` in `signoff/pending`): 31.6% against the 52% of the
  specification. The spine follows the top's track budget, not its cells: 58.32 um overflowed global routing (B8),
  66.96 um left 25,319 detailed-route violations (B9), and 86.4 um, the most the die area allows with 5 um channels,
  routes clean (B12 to B15).
- Four mutant survivors of the block are argued equivalent and not proved; the equivalence checker left all four
  undecided (`runs/runs.rst`, M2). They lie within the mutant bars.
- The coupling of the top's wires over the tiles onto the walker loop is not estimated; the loop's 96.9 ps is its
  only cover (design review V2).
- Hold at the block is thin: +3.3 ps in sign-off at FF, +4.5 ps in flat timing.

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
| `make handoff` | the hand-off views of both levels, the walker loop report and the manifest, in `build/handoff/` |
| `make floorplan-check scan-sim-tile scan-sim-top four-state flat-timing targets-check` | the project's own checks (`scripts/README.rst`) |
| `make signoff` | every level from the committed files to GDS, the full sign-off of the tile, then the block, then the project's own checks; `SIGNOFF_RECORD=--record` writes the figures to `runs/signoff.csv`, after a change that moves them (about 90 minutes on 15 cores) |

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
| `runs/` | run table, records, report excerpts and recorded figures |
| `tools/` | tool-specific make include, synthesis script, hooks, mutant proofs and versions |
