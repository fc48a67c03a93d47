# Waitsburg-MTB

Waitsburg-MTB is the microtriangle bound and stamp front end of a GPU raster engine, in ASAP7 at 1.125 GHz (gclk,
889 ps). It takes assembled triangles on two 320-bit ports, projects and snaps each vertex to signed 16.8, clamps the
subpixel bounding box to the scissor, tightens it against the MSAA sample region and sends boxes of up to four
aligned 2x2 stamps to four stamp ports. Larger boxes leave whole on the oversize port, empty boxes are culled and
triangles with w <= 0 are counted and dropped. Ten hardened tiles (`mtb_tile`) do the arithmetic and stamping in two
rows of five around a spine (`mtb`) that holds the triangle and stamp queues in 18 SRAMs, the distributor, the
collectors, the configuration ring and a 530-bit texture bus with exactly two register stages.

<img src="doc/pictures/mtb.png" alt="routed block" width="300"> <img src="doc/pictures/mtb_tile.png" alt="routed tile" width="110"> <img src="doc/pictures/mtb_tile_eco.png" alt="tile after the ECO" width="110">

The routed block, 367.25 x 367.20 um, with its ten tiles around an 86.4 um spine (run B34 of `runs/runs.rst`, the
top's layout of both releases), one routed tile, 68.58 x 137.16 um (run T8), and the same tile after the ECO of
release 1.3 with its 1,310 added cells in red (run T10).

**Status: release 1.3, both ECO configurations give SIGNOFF PASS; one target of the specification is open.** Release
1.3 adds two read-only counts to every tile's ring node, `cull_count` (0x11) and `oversize_count` (0x12), as a
functional ECO on the routed databases of release 1.2. One `make signoff SIGNOFF_RECORD=--record` from a clean
checkout at commit ceb9aca into an empty build folder, with the lock in reach of both levels, rebuilt release 1.2's
layouts, ran the ECO at both levels and gave SIGNOFF PASS for `mtb_tile_eco` (run T10, 30 checks) and for `mtb_eco`
(run B36, 31 checks), with [frozen] passing at both, in 82 minutes on this machine's 15 cores and 47 GB. It
then wrote the hand-off of the changed views and ran the project's own checks on them. It did not run the sign-off
of the base configurations `mtb_tile` and `mtb`, for which release 1.2's records (T8, B34) stand. The ECO added 1,310
cells to the tile and removed 276, moved or resized none of its cells, and rerouted 2,676 nets. The tile's LEF is
byte-identical to release 1.2's, and the top's layout is release 1.2's byte for byte, with the changed tile merged
into its GDS. `rtl/`, `tb/` and `tests/cases/` equal release 1.2's, and the change lives in `eco/`. The project's own
checks on the changed layouts passed but for the spine's starting utilization, 31.6% against 52%, which stays open
in `signoff/pending`, so `signoff run --release` was not run. A first run of the same command at commit db9aaf5
(runs T9 and B35) gave the same layouts and verdicts but ended on that open target before the hand-off, which the
target now writes first. Commits after ceb9aca change documents, records, pictures and excerpts only. Releases 1.2
(commit 0077ab9, runs T8 and B34), 1.1 (c4ffd00, runs T7 and B26) and 1.0 (7b5a3e7, runs T6 and B15) are still
buildable from their commits.

## Targets and results

Figures come from the release run at commit ceb9aca: `signoff run ... --record` of the tile's ECO configuration (run
T10, excerpt in `runs/excerpts/mtb_tile_eco_signoff_t10.txt`) and of the block's (run B36,
`runs/excerpts/mtb_eco_signoff_b36.txt`), and the project's own checks on the changed layouts
(`runs/excerpts/flat_timing_b36_ss.txt`, `flat_timing_b36_ff.txt`, `project_checks_b36.txt`, `coupling_b36.txt`). Recorded figures of all four
configurations are in `runs/signoff.csv`.

| Target (specification) | Tile | Block | Run |
|---|---|---|---|
| gclk 889 ps setup at SS, 5% OCV, 27 ps uncertainty | +25.5 ps | +97.6 ps (sign-off), +20.1 ps flat | T10, B36 |
| hold at FF and SS, 8 ps uncertainty | +9.1 ps | +10.7 ps (sign-off), +10.0 ps flat at FF | T10, B36 |
| walker loop positive in every tile instance, flat | | +63.2 ps in all ten, flat at SS | B36 |
| gclk insertion at most 595 ps through both levels | | 467.4 ps flat at SS | B36 |
| gclk skew at most 100 ps through both levels | 29.6 ps at the tile's registers, SS | 67.4 ps flat at SS, 46.3 ps at FF | T10, B36 |
| throughput at least 1650 triangles per 1000 cycles | 1659.0 (bench, RTL) | 1659.0 (bench, RTL) | T10, B36 |
| die area at most 9,410 um2 (tile) and 135,000 um2 (block) | 9,406 | 134,856 | T10, B36 |
| texture bus exactly two stages | | 2 (netlist trace) | B36 |
| SLVT at most 25% of cells | 6.6% | 2.5% top, 6.0% block | T10, B36 |
| static IR drop: tile 0.5%, top 1.5% | 0.31% | 1.32% worst rail | T10, B36 |
| starting utilization: tile 58%, top 52% over the spine | 57.7% | **31.6%** (open) | T8, B34 (floorplans kept) |
| channels between tiles at most 10 um | | 5.0 um | B36 |
| chains of at most 300 flops | 290 longest | 290 longest | T10, B36 |
| about 306,000 cells in all | 28,932 synthesized | 33,185 top, 322,107 block | T10, B36 |

The ECO's own targets (`doc/plan.rst`, release 1.3) are goals of the two ECO configurations:

| ECO figure | Tile target | Tile | Block target | Block |
|---|---|---|---|---|
| cells added | at most 1,600 | 1,310 | 0 | 0 |
| cells moved | 0 | 0 | 0 | 0 |
| nets rerouted | at most 3,200 | 2,676 | 0 | 0 |

The block's aspect is 1.00:1, not the 3:2 of the requirements, which belongs to rows of six tiles. Ten 1:2 tiles in
two rows of five are 1.41:1 before any spine, and 3:2 at the spine's height would need 551 um of width, far over the
die area of the specification. The texture bus ports therefore sit in the middle of the west and east edges, on the
spine (`doc/integration.rst`).

## Closed and open

Closed in release 1.3:

- `cull_count` (0x11) and `oversize_count` (0x12) in every ring node, with the outcome of every accepted triangle and
  the window after a gclk reset in which a read of any count is undefined (`doc/interface.rst`, tile registers).
- The change as patches in `eco/` of the RTL, model, vector sets and testbench, applied by `make eco-src` to a copy of
  release 1.2's sources, which stops on a patch that does not apply (`make eco-patch-check`). `rtl/`, `tb/` and
  `tests/cases/` equal release 1.2's, and the lock compares them.
- The tile ECO as scripted stages on release 1.2's routed tile (`flow/tile/eco_patch.py`, `eco.tcl`,
  `eco_hold_list.tcl`, `eco_hold.tcl`, `eco_fill.tcl`): the new and changed registers' cones from the patched
  netlist, dead gates swept, new cells spread under 75% density with every start cell locked, new leaf buffers off
  the free-running branches, chains of at most 290, setup repaired on the new logic, and hold repaired in sign-off's
  timer to 10 ps on every endpoint that the ECO moved. The block keeps its routed database and takes the new views.
- The ECO configurations `signoff/mtb_tile_eco.toml` and `signoff/mtb_eco.toml`, with [frozen] tables against
  release 1.2's databases, the ECO's goals, the new synchronizers' crossings and a fault (a cull count off by one)
  that the patched testbench catches.
- The patched testbench checks the sums of all three counts over the ten tiles after every vector set and around each
  reset alone, with a read in the first ring cycle after each reset ends; on the changed layouts the scan shift of
  every chain, the four-state reset of both levels, the equivalence of the ECO'd tile against the patched RTL, flat
  timing, the coupling estimate and `make liberty-compare` (`doc/integration.rst`, release 1.3).
- Review cases Y1 to Y5 with results in `doc/design_review.rst`.
- What B18's detour list and M6 reserve did on the release layout, from reruns of B34 without each (`doc/plan.rst`,
  Block): neither is needed at 86.40 um, and the base flow keeps both while release 1.2 is frozen.
- The verdict writer repeated by the flat timing, walker loop and port reports is one file, `scripts/verdict.tcl`.
- CI applies the patches and runs the patched testbench's short run beside the rest: `ci: 4 passed, 0 failed` on a
  clean clone at commit ceb9aca with an empty HOME, in 14.2 minutes while the release run shared the machine.

Open:

- Spine starting utilization (`targets_check`, `floorplan_check` in `signoff/pending`): 31.6% against the 52% of the
  specification, unchanged since release 1.2, where its count, the runs of each move and the next step are recorded.
- The walker loop lost 33.7 ps to the ECO in flat timing (+96.9 to +63.2 ps at SS, +40.0 ps with the coupling
  estimate), because the router drew two of the walker's select nets again as neighbours of the ECO's wires. It
  stays positive in every instance.
- Mutant survivors: the four of release 1.2, argued equivalent and not proved (`runs/runs.rst`, M2), and one on bit 29
  of `cull_count`, which no run reaches (a run offers under 1,024 triangles a tile). All lie within the bars.

## Building and testing

Tools needed: the ASAP7 kit and flow scripts at `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3, and the
machine's `signoff` command, which is the project's sign-off. The team's synthesis, place-and-route, simulation and
equivalence tools are named, with versions and the step each runs, in `tools/README.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | model self-check, testbench with mutants and coverage at both levels, the patched testbench of release 1.3 and the stale-patch check, the tile through placement with its checks, their bad inputs, equivalence of the placed netlist, early sign-off of both levels, floorplan targets; closes with `ci: N passed, M failed` |
| `make cases` | regenerates the vector sets from the model |
| `make pnr-tile`, `make pnr-top` | each level to GDS |
| `make handoff` | the hand-off views of both levels, the walker loop report and the manifest, in `build/handoff/`; `make liberty-compare` then times port paths through each Liberty model and flat |
| `make floorplan-check scan-sim-tile scan-sim-top four-state flat-timing targets-check` | the project's own checks (`scripts/README.rst`) |
| `make signoff` | release 1.3 from the committed files: release 1.2's layouts of both levels, the ECO of each, the full sign-off of the tile's ECO configuration beside the top's layout, then the block's, the hand-off of the changed views and the project's own checks on them; `SIGNOFF_RECORD=--record` writes the figures to `runs/signoff.csv` (82 minutes on this machine's 15 cores and 47 GB, runs T10 and B36) |
| `make signoff-base` | release 1.2's configurations `mtb_tile` and `mtb` and their checks, which the release run leaves out |
| `make eco-src`, `make bench-eco` | the patched sources in `build/eco/src`; the patched testbench's short run through the sign-off command |
| `make eco-tile`, `make eco-top` | the tile's ECO on release 1.2's routed tile, and the top with the new views and its GDS merged again |
| `make eco-checks`, `make eco-handoff`, `make eco-clock-report` | the project's checks, the hand-off and `liberty-compare`, and the tile's register clocks before and after, on the changed layouts |
| `make coupling-estimate` | after `make signoff`, the coupling of the top's wires over each tile onto the tile's walker loop and port paths (`doc/integration.rst`) |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | plan (specification, floorplan, clocking, the ECO of release 1.3), interface, design review, integration notes, pictures |
| `eco/` | release 1.3's change to the RTL, model, vector sets and testbench, as patches against release 1.2 |
| `rtl/` | SystemVerilog, one module per file; `rtl/model/` the SRAM's simulation model |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench |
| `tests/` | vector sets (`cases/`), unit tests of the arithmetic and the tile (`units/`), and deliberate faults (`faults/`) |
| `constraints/` | SDC of each level, both modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, GDS, view and hand-off scripts |
| `scripts/` | the project's own checks, the hand-off reports and the CI driver |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, records, report excerpts, pictures of the spine attempts and recorded figures |
| `tools/` | tool-specific make include, synthesis script, hooks, mutant proofs and versions |
