# Waitsburg-MTB

Waitsburg-MTB is the microtriangle bound and stamp front end of a GPU raster engine, in ASAP7 at 1.125 GHz (gclk,
889 ps). It takes assembled triangles on two 320-bit ports, projects and snaps each vertex to signed 16.8, clamps the
subpixel bounding box to the scissor, tightens it against the MSAA sample region and sends boxes of up to four
aligned 2x2 stamps to four stamp ports. Larger boxes leave whole on the oversize port, empty boxes are culled and
triangles with w <= 0 are counted and dropped. Twelve hardened tiles (`mtb_tile`) do the arithmetic and stamping
around a spine (`mtb`) that holds the triangle and stamp queues in 18 SRAMs, the distributor, the collector, the
configuration ring and a 530-bit texture bus with exactly two register stages.

<img src="doc/pictures/mtb.png" alt="routed block" width="465"> <img src="doc/pictures/mtb_tile.png" alt="routed tile" width="140">

The routed block, 465.3 x 375.8 um, with its twelve tiles around the spine (run B2 of `runs/runs.rst`), and one
routed tile, 68.6 x 137.2 um (run T4).

**Status: not signed off.** The tile gives SIGNOFF PASS. The block is routed with no router violations and setup
met, LVS and DRC pass, but its clock skew, hold and static drop are still open, and its first full sign-off (run B3)
had not finished its timing and drop checks when the session ended (see below).

The RTL is frozen at commit d08b97a. Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures of the tile come from `signoff run signoff/mtb_tile.toml --record` at commit d08b97a (run T4, excerpt in
`runs/excerpts/mtb_tile_signoff.txt`, figures in `runs/signoff.csv`). Figures of the block come from the runs named
in the last column, recorded in `runs/runs.rst`.

| Target (specification) | Tile | Block | Run |
|---|---|---|---|
| gclk 889 ps setup at SS, 5% OCV, 27 ps uncertainty | +27.3 ps | +30.3 ps (flow's extraction) | T4, B2 |
| hold at FF and SS, 8 ps uncertainty | +9.2 ps | -9.3 ps at FF in the flow's extraction, +0.1 ps flat | T4, B2, B3 |
| walker loop positive in every tile instance, flat | +96.9 ps alone | +96.9 ps in all twelve, flat at SS | T4, B3 |
| gclk insertion at most 595 ps through both levels | 203 ps inside | 589 ps flat at SS | T4, B3 |
| gclk skew at most 100 ps through both levels | 21.5 ps inside | 198 ps flat at SS | T4, B3 |
| throughput at least 1980 triangles per 1000 cycles | 1980.2 (bench, RTL) | same bench | T4 |
| texture bus exactly two stages | | 2 (netlist trace) | B1 |
| SLVT at most 25% of cells | 6.6% | 3.4% top, 6.1% block | B2 |
| static IR drop: tile 0.5%, top 1.5% | 0.30% | 4.8% (own vectorless estimate on B1) | T4, B1 |
| starting utilization: tile 58%, top 52% over the spine | 57.7% | 23.2% | T4, B2 |
| channels between tiles at most 10 um | | 9.9 um | B1 |
| chains of at most 300 flops | 269 longest | 261 longest | T4, B1 |
| about 306,000 cells in all | 28,030 synthesized | 36,940 top, 373,300 block | T4, B2 |

## Closed and open

Closed: the specification and interface (`doc/`), the bit-exact model and vector sets, the RTL of both levels, the
testbench with eleven runs, the tile, which passes every sign-off check including gate-level simulation,
equivalence, mutants (two survivors in each draw, within the bars) and coverage, and the block's routing, with no
router violation and setup met at SS.

Open, each in `signoff/pending` with its figure:

- The block's first full sign-off (B3) gave no verdict: design, bench, coverage, mutants, gatesim, equivalence, rtl,
  grid, macros, LVS, DRC and the constraint checks passed, placement failed on 80 cells outside a placement band and
  crossings on entries not yet listed (both mended since, not rerun), and slack, clocks, electrical, routing, power
  and drop had not finished.
- The block's hold misses by up to 9.3 ps in the flow's extraction (40.6 ps in all), which wants a scripted hold ECO
  on the routed database.
- gclk skew through both levels is 198 ps flat at SS against 100 ps, mostly inside the top's own tree behind the
  copies of its clock gates. Insertion is 589 ps against 595 ps.
- The top's static drop was 4.8% in a vectorless estimate against its 1.5% share, and has not been measured on the
  current floorplan with the workload's activity.
- The spine is 95 um tall to carry the 3,250 tracks that cross an SRAM column, which leaves it at 23.2% starting
  utilization against the 52% of the specification.
- The throughput meets its goal by 0.2 triangles per 1000 cycles, with the cause of the last 1% untraced.
- The block has 373,000 synthesized cells against about 306,000 planned. Ten tiles would come nearer but cannot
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
