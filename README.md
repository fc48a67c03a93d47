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
drawn from the release run of release 2.0 (runs T12 and B38 of `runs/runs.rst`).

**Status: release 2.0, both levels give SIGNOFF PASS; one target of the specification is open.** Release 2.0 is a new base for
the next tape-out, built from the sources. Since release 1.3 it has release 1.3's counts (`cull_count` 0x11 and
`oversize_count` 0x12) in the RTL instead of an ECO, the gclk count registers behind one clock gate enabled by the
outcome pulses or the gclk reset, the tile's die fixed at its locked 68.58 x 137.16 um, and spare cells at both
levels for a later fix in metal: 32 clusters of nine cells in the tile (0.99% of its cells) and 38 in the spine
(1.03%). One `make signoff SIGNOFF_RECORD=--record` from a clean checkout at commit 3c96d5a into an empty build
folder, with the lock in reach of both levels, built both levels from synthesis and gave SIGNOFF PASS for
`mtb_tile` (run T12, 28 checks) and `mtb` (run B38, 31 checks) in 85 minutes on this machine's 15 cores and 47 GB,
CI sharing the machine for 14 of them. It then wrote the hand-off with its manifest, ran `make liberty-compare` and
the project's own checks, which passed but for the spine's starting utilization, 31.6% against 52%, the one open
row in `signoff/pending`; the make therefore ends with an error on that target, as planned, and `signoff run
--release` was not run. Commits after 3c96d5a change documents, records and pictures, and make CI and the make
include take `/opt/orfs/flow` where `FLOW_HOME` is unset (commits 64cce5a and eed8d91), which changes no result.
Releases 1.3 (commit ceb9aca), 1.2 (0077ab9), 1.1 (c4ffd00) and 1.0 (7b5a3e7) are still built from their commits.**

## Targets and results

Figures come from the release run at commit 3c96d5a: `signoff run ... --record` of the tile (run T12, excerpt in
`runs/excerpts/mtb_tile_signoff_t12.txt`) and of the block (run B38, `runs/excerpts/mtb_signoff_b38.txt`), and the
project's own checks on the same layouts (`runs/excerpts/project_checks_b38.txt`, `flat_timing_b38_ss.txt`,
`flat_timing_b38_ff.txt`, `coupling_b38.txt`, `spares_t12_b38.txt`, `count_gate_t12.txt`, `power_split_t12.txt`).
Recorded figures are in `runs/signoff.csv`; `runs/runs.rst` puts them beside releases 1.2 and 1.3.

| Target (specification) | Tile | Block | Run |
|---|---|---|---|
| gclk 889 ps setup at SS, 5% OCV, 27 ps uncertainty | +32.2 ps | +87.0 ps (sign-off), +27.6 ps flat | T12, B38 |
| hold at FF and SS, 8 ps uncertainty | +9.7 ps | +6.2 ps (sign-off), +6.1 ps flat at FF | T12, B38 |
| walker loop positive in every tile instance, flat | | +119.8 ps in all ten at SS, +77.1 ps with the coupling estimate | B38 |
| gclk insertion at most 595 ps through both levels | | 469.2 ps flat at SS | B38 |
| gclk skew at most 100 ps through both levels | port registers within 8.1 ps of their mean, SS | 55.6 ps flat at SS, 42.8 ps at FF | T12, B38 |
| throughput at least 1650 triangles per 1000 cycles | 1659.0 (bench, RTL) | 1659.0 (bench, RTL) | T12, B38 |
| die area at most 9,410 um2 (tile) and 135,000 um2 (block) | 9,406 | 134,856 | T12, B38 |
| texture bus exactly two stages | | 2 (netlist trace) | B38 |
| SLVT at most 25% of cells | 7.1% | 3.1% top, 6.5% block | T12, B38 |
| static IR drop: tile 0.5%, top 1.5% | 0.22% | 1.29% worst rail | T12, B38 |
| starting utilization: tile 58%, top 52% over the spine | 59.4% (58 +- 2) | **31.6%** (open) | T12, B38 |
| channels between tiles at most 10 um | | 5.0 um | B38 |
| chains of at most 300 flops | 273 longest | 276 longest | T12, B38 |
| about 306,000 cells in all | 29,032 synthesized | 33,185 top, 323,505 block | T12, B38 |

The plan's own targets for this release:

| Figure | Target | Result | Run |
|---|---|---|---|
| counts' power a tile at TT on the workload (registers, gate and leaf buffers, logic, rclk synchronizers and decode), by instance | at most 0.04 mW | 0.0322 mW, against 0.3023 mW in T10 (release 1.3) and 0.0475 mW in T8 (release 1.2, `drop_count` only) | T12 |
| count gate's enable check, both modes, SS and FF | met | setup +124.6 ps, hold +111.7 ps, worst of the eight | T12 |
| spare cells, about 1% of each level's cells | about 1% | 288 of 29,032 (0.99%), 342 of 33,185 (1.03%) | T12, B38 |
| largest distance from a point of the rows to a spare of each kind | 20 um tile, 30 um spine | 13.2 um, 27.4 um | T12, B38 |

Power on the workload at TT: the tile 9.67 mW (8.56 mW in T8, 9.92 mW in T10), the block 310.7 mW (294.4 and
312.7 mW). Most of the rise from release 1.2 comes from release 1.3's longer workload run, not from the counts
(`runs/runs.rst`, power split).

The block's aspect is 1.00:1, not the 3:2 of the requirements, which belongs to rows of six tiles. Ten 1:2 tiles in
two rows of five are 1.41:1 before any spine, and 3:2 at the spine's height would need 551 um of width, far over the
die area of the specification. The texture bus ports therefore sit in the middle of the west and east edges, on the
spine (`doc/integration.rst`).

## Closed and open

Closed in release 2.0:

- Release 1.3's change in the sources: `rtl/`, `model/`, `tb/` and `tests/cases/`, with `tb/` and `tests/cases/`
  equal to the locked copies and `make cases` writing the sets again unchanged; the counts behave as
  `doc/interface.rst` specifies, the undefined read window included. The bench runs name their vector folder, since
  the locked testbench's default is release 1.3's patched copy.
- Release 1.3's `eco/`, ECO stages, make targets, configurations and faults left main; the T10 and B36 excerpts
  hold the sign-off's own lines and the command that made them.
- The tile's power split by cause for T8 and T10 (`scripts/power_split.py`, `make power-split`) and the counts'
  target of 0.04 mW set from it before the change (review Z4); 0.0322 mW measured by instance in T12.
- The count gate (`u_ring_node.u_count_gate`, review Z1) with faults for a gate without the reset term or the cull
  pulse and for a cull count off by one, each caught by the bench; its enable check listed by
  `make count-gate-report`.
- Spare cells at both levels (`flow/spares.tcl`, review Z3), their inventory and reach (`make spare-report`),
  their exclusion from the scan checks with the reason written and seen to fail on a spare flop not named `spare_`,
  pictures of both levels with the spares marked, and how a metal-only fix would use them (`doc/plan.rst`,
  release 2.0).
- The tile's die fixed at 68.58 x 137.16 um with its starting utilization reported against 58 +- 2 points
  (review Z2).
- Both levels from synthesis with release 1.2's floorplans, pins and outlines: SIGNOFF PASS at both, the hand-off
  with its manifest, `make liberty-compare` (the block's model within 1.3 ps of flat timing, the tile's within
  0.5 ps), flat timing of all ten instances, the walker loop back to +119.8 ps (+77.1 ps with coupling) from
  release 1.3's +63.2 ps, the scan shift through all 386 chains, the four-state run of both levels, the tile's
  routed netlist proved equal to the RTL, and the targets check.
- Review cases Z1 to Z4 with results in `doc/design_review.rst`.
- CI: `ci: 3 passed, 0 failed` on a fresh clone at commit eed8d91 with an empty HOME and a bare environment, in 14.2
  minutes while the release run shared the machine (`runs/excerpts/ci_eed8d91.txt`).

Open:

- Spine starting utilization (`targets_check`, `floorplan_check` in `signoff/pending`): 31.6% against the 52% of the
  specification, unchanged since release 1.2, where its count, the runs of each move and the next step are recorded.
- Mutant survivors: the tile's three in release 1.2's logic (`mtb_sequencer.sv` line 54, `mtb_bounds.sv` line 149,
  `mtb_input_buffer.sv` line 194); at the block release 1.2's four, argued equivalent and not proved
  (`runs/runs.rst`, M2), and bit 29 of tile 7's `cull_count` held at 0, which no run reaches since a run offers
  under 1,024 triangles a tile (review Y5). The bench is locked, so no better test was added; all lie within the
  bars.
- The metal-only ECO that would use the spares is planned, not built: nothing in the flow yet holds the wires of the
  nets that such an ECO leaves alone (`doc/plan.rst`, release 2.0).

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
| `make pnr-tile`, `make pnr-top` | each level to GDS, spares included |
| `make signoff` | release 2.0 from the committed files: both levels to GDS, the full sign-off of the tile beside the top's layout, then the block's, the hand-off with `make liberty-compare`, and the project's own checks; `SIGNOFF_RECORD=--record` writes the figures to `runs/signoff.csv` |
| `make handoff` | the hand-off views of both levels, the walker loop report and the manifest, in `build/handoff/`; `make liberty-compare` then times port paths through each Liberty model and flat |
| `make floorplan-check scan-sim-tile scan-sim-top four-state flat-timing coupling-estimate targets-check` | the project's own checks (`scripts/README.rst`) |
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
| `doc/` | plan (specification, floorplan, clocking, releases 1.3 and 2.0), interface, design review, integration notes, pictures |
| `rtl/` | SystemVerilog, one module per file; `rtl/model/` the SRAM's simulation model |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench (equal to the locked copy) |
| `tests/` | vector sets (`cases/`), unit tests of the arithmetic and the tile (`units/`), and deliberate faults (`faults/`) |
| `constraints/` | SDC of each level, both modes |
| `flow/` | floorplan, grid, scan, spare cells, placement, clock tree, routing, GDS, view and hand-off scripts |
| `scripts/` | the project's own checks, the hand-off reports, the power split and the CI driver |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, records, report excerpts, pictures of the spine attempts and recorded figures |
| `tools/` | tool-specific make include, synthesis script, hooks, mutant proofs and versions |
