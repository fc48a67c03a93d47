# Waitsburg-MTB

Waitsburg-MTB is the microtriangle bound and stamp front end of a GPU raster engine, in ASAP7 at 1.125 GHz (gclk,
889 ps). It takes assembled triangles on two 320-bit ports, projects and snaps each vertex to signed 16.8, clamps the
subpixel bounding box to the scissor, tightens it against the MSAA sample region and sends boxes of up to four
aligned 2x2 stamps to four stamp ports. Larger boxes leave whole on the oversize port, empty boxes are culled and
triangles with w <= 0 are counted and dropped. Twelve hardened tiles (`mtb_tile`) do the arithmetic and stamping
around a spine (`mtb`) that holds the triangle and stamp queues in 18 SRAMs, the distributor, the collector, the
configuration ring and a 530-bit texture bus with exactly two register stages.

<img src="doc/pictures/mtb.png" alt="routed block" width="465"> <img src="doc/pictures/mtb_tile.png" alt="routed tile" width="140">

The routed block, 465.3 x 375.8 um, with its twelve tiles around the spine (run B6 of `runs/runs.rst`), and one
routed tile, 68.6 x 137.2 um (run T4).

**Status: not signed off.** The tile gives SIGNOFF PASS (T4). The block's last full sign-off (B6, commit 9f897be)
passed every check but the static drop, which reads 3.9% on VDD at the spine's SRAMs against the top's 1.5% share.
The spine's starting utilization also misses its target. Both stand in `signoff/pending`.

The RTL is frozen at commit d08b97a. Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures of the tile come from `signoff run signoff/mtb_tile.toml --record` at commit d08b97a (run T4, excerpt in
`runs/excerpts/mtb_tile_signoff.txt`). Figures of the block come from `signoff run signoff/mtb.toml --record` at
commit 9f897be (run B6, excerpt in `runs/excerpts/mtb_signoff_b6.txt`) and from `make flat-timing targets-check`
on the same layout with T4 (`runs/excerpts/flat_timing_ss.txt`, `flat_timing_ff.txt`). Recorded figures of both
levels are in `runs/signoff.csv`.

| Target (specification) | Tile | Block | Run |
|---|---|---|---|
| gclk 889 ps setup at SS, 5% OCV, 27 ps uncertainty | +27.3 ps | +89.6 ps (sign-off), +21.3 ps flat | T4, B6 |
| hold at FF and SS, 8 ps uncertainty | +9.2 ps | +3.9 ps at FF (sign-off), +9.7 ps flat | T4, B6 |
| walker loop positive in every tile instance, flat | +96.9 ps alone | +96.9 ps in all twelve, flat at SS | T4, B6 |
| gclk insertion at most 595 ps through both levels | 203 ps inside | 489.7 ps flat at SS | T4, B6 |
| gclk skew at most 100 ps through both levels | 21.5 ps inside | 53.0 ps flat at SS, 47.9 ps at FF | T4, B6 |
| throughput at least 1980 triangles per 1000 cycles | 1980.2 (bench, RTL) | 1980.2 (bench, RTL) | T4, B6 |
| texture bus exactly two stages | | 2 (netlist trace) | B6 |
| SLVT at most 25% of cells | 6.6% | 2.6% top, 6.0% block | T4, B6 |
| static IR drop: tile 0.5%, top 1.5% | 0.30% | 3.93% VDD, 3.64% VSS (1.4% away from the SRAMs) | T4, B6 |
| starting utilization: tile 58%, top 52% over the spine | 57.7% | 23.2% | T4, B6 |
| channels between tiles at most 10 um | | 9.9 um | B6 |
| chains of at most 300 flops | 269 longest | 292 longest | T4, B6 |
| about 306,000 cells in all | 28,030 synthesized | 36,974 top, 372,870 block | T4, B6 |

## Closed and open

Closed: the specification and interface (`doc/`), the bit-exact model and vector sets, the RTL of both levels, the
testbench with twelve runs, the tile, which passes every sign-off check, and at the block every sign-off check but
the static drop: function (bench, coverage, mutants, gate-level simulation, equivalence, RTL match, crossings),
layout (placement, macros, grid, routing, power, DRC, LVS) and timing (slack in both modes at every corner, clocks,
electrical, constraints and exceptions), with the levels check on T4. Flat timing through both levels passes:
gclk skew and insertion meet their targets since the top's clock trees are balanced one by one (B4).

Open, each in `signoff/pending` with its figure:

- Static drop at the block: 3.93% on VDD against the top's 1.5% in B6, at the spine's SRAMs, whose 4 mW each come
  up through a few M6 to M7 via sites; the logic around them drops 1.4%. The grid of B5 dropped 9.5%, and B6's
  denser M7 to M9 straps and bump feeds took that to 3.9%. The flow now also gives each SRAM M6 and M7 straps of
  its own (commit 240a273), which a partial sign-off of that layout (B7, power and drop only) read at 1.85%
  on VDD and 1.54% on VSS. DRC, LVS and timing have not been run on it, so `make signoff` now builds a layout that
  differs from the recorded B6 by the SRAMs' straps and the ECO that follows.
- The spine is 95 um tall to carry the 3,250 tracks that cross an SRAM column, which leaves it at 23.2% starting
  utilization against the 52% of the specification. 47.5 um overflowed global routing and 75.6 um left 14,877
  detailed-route violations.
- The throughput meets its goal by 0.2 triangles per 1000 cycles, with the cause of the last 1% untraced.
- The block has 373,000 synthesized cells against about 306,000 planned. Ten tiles would come nearer but cannot
  reach the rate of 1980, so NUM_TILES stays 12.
- Four mutants of the block's last draw are argued equivalent in `runs/runs.rst` (M1) without a formal proof.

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
| `make signoff` | full sign-off of the tile, then the block, then the project's own checks |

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
