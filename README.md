# Waitsburg-MTB

Waitsburg-MTB is the microtriangle bound and stamp front end of a GPU raster engine, in ASAP7 at 1.125 GHz (gclk,
889 ps). It takes assembled triangles on two 320-bit ports, projects and snaps each vertex to signed 16.8, clamps the
subpixel bounding box to the scissor, tightens it against the MSAA sample region and sends boxes of up to four
aligned 2x2 stamps to four stamp ports. Larger boxes leave whole on the oversize port, empty boxes are culled and
triangles with w <= 0 are counted and dropped. Twelve hardened tiles (`mtb_tile`) do the arithmetic and stamping
around a spine (`mtb`) that holds the triangle and stamp queues in 18 SRAMs, the distributor, the collector, the
configuration ring and a 530-bit texture bus with exactly two register stages.

<img src="doc/pictures/mtb_tile.png" alt="routed tile" width="140">

The routed tile, 68.6 x 137.2 um (run T3 of `runs/runs.rst`).

**Status: not signed off.** The tile gives SIGNOFF PASS. The block is placed and routed but its detailed routing
still has DRC violations, so its full sign-off has not been run (see below).

## Targets and results

Figures of the tile come from `signoff run signoff/mtb_tile.toml --record` at commit f34c82f (run T3, excerpt in
`runs/excerpts/mtb_tile_signoff.txt`, figures in `runs/signoff.csv`). Figures of the block come from the runs named
in the last column, recorded in `runs/runs.rst`.

| Target (specification) | Tile | Block | Run |
|---|---|---|---|
| gclk 889 ps setup at SS, 5% OCV, 27 ps uncertainty | +27.3 ps | -517 ps at global route, not routed clean | T3, B1 |
| hold at FF and SS, 8 ps uncertainty | +9.2 ps | not measured after routing | T3 |
| walker loop positive in every tile instance, flat | +96.9 ps alone | not measured on final views | T3 |
| gclk insertion at most 595 ps through both levels | 203 ps inside | 647 ps at global route | T3, B1 |
| gclk skew at most 100 ps through both levels | 21.5 ps inside | 219 ps at global route | T3, B1 |
| throughput at least 1980 triangles per 1000 cycles | 1980.2 (bench, RTL) | same bench | T3 |
| texture bus exactly two stages | | 2 (netlist trace) | B1 |
| SLVT at most 25% of cells | 6.6% | 8.4% top, 6.8% block | B1 |
| static IR drop: tile 0.5%, top 1.5% | 0.30% | 4.8% (own vectorless estimate) | T3, B1 |
| starting utilization: tile 58%, top 52% over the spine | 57.5% | 31% | T1, B1 |
| channels between tiles at most 10 um | | 9.9 um | B1 |
| chains of at most 300 flops | 269 longest | 261 longest | T3, B1 |
| about 306,000 cells in all | 28,030 synthesized | 31,871 top, 368,231 block | T3, B1 |

## Closed and open

Closed: the specification and interface (`doc/`), the bit-exact model and vector sets, the RTL of both levels, the
testbench with eleven runs, and the tile, which passes every sign-off check including gate-level simulation,
equivalence, mutants (two survivors in each draw, within the bars) and coverage.

Open, each in `signoff/pending` with its figure:

- The block's detailed routing has DRC violations concentrated over the ten triangle-queue SRAMs in the north half of
  the spine, and its lanes miss timing at global route. The block's full sign-off has not been run.
- gclk insertion and skew through both levels, flat timing on final views, and the top's IR drop.
- The throughput meets its goal by 0.2 triangles per 1000 cycles, with the cause of the last 1% untraced.
- The block has 368,000 synthesized cells against about 306,000 planned. Ten tiles would come nearer but cannot
  reach the rate of 1980, so NUM_TILES stays 12.

## Building and testing

Tools needed: the ASAP7 kit and flow scripts at `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3, and the
machine's `signoff` command, which is the project's sign-off. The team's synthesis, place-and-route, simulation and
equivalence tools are named, with versions and the step each runs, in `tools/README.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | model self-check, testbench with mutants and coverage at both levels, the tile through placement with its checks, their bad inputs, equivalence of the placed netlist, early sign-off of both levels, floorplan targets; closes with `ci: N passed, M failed` |
| `make cases` | regenerates the vector sets from the model |
| `make pnr-tile`, `make pnr-top` | each level to GDS and hand-off views |
| `make floorplan-check scan-sim-tile scan-sim-top four-state flat-timing targets-check` | the project's own checks (`scripts/README.rst`) |
| `make signoff` | full sign-off of the tile, then the block |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | plan (specification, floorplan, clocking), interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/model/` the SRAM's simulation model |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench |
| `tests/` | vector sets (`cases/`) and unit tests of the arithmetic and the tile (`units/`) |
| `constraints/` | SDC of each level, both modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, GDS and view scripts |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, records, report excerpts and recorded figures |
| `tools/` | tool-specific make include, synthesis script and versions |
