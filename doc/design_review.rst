Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it. Each fault
below was fixed in the plan, and the last column names the test, assertion or run that shows the fix. Rows R1 to R12
come from the first review and S1 to S5 from a second one. V1 to V5 come from the review of the revision to ten
tiles, W1 to W5 and X1 to X4 from those of the revisions for releases 1.1 and 1.2, Y1 to Y5 from that of
release 1.3, and Z1 to Z4 from that of release 2.0, below. Test names refer to runs of the top-level testbench
(``tb/mtb_tb.sv``, ``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Two tiles of one group send oversize words together. A plain round-robin arbiter interleaves their beats, and
       the assembler builds a word from two triangles.
     - high
     - The tile marks the last beat with ``tout_last`` and the collector keeps its grant on one tile from the first
       beat to the last.
     - ``oversize`` run, every word compared with its triangle, and an assertion on beat order in the collector
   * - R2
     - Four input entries cover 24 cycles, less than the round trip of the credit, so twelve tiles reach only about
       1.8 triangles a cycle.
     - medium
     - The plan carries a latency table, and ``TILE_DEPTH`` is the round trip over six, rounded up, counting the
       oversize lifetime.
     - ``workload`` run, ``FIGURE tri_per_kcycle`` at least 1980
   * - R3
     - An oversize entry freed when its outcome is known, while the walker waits for credits, is overwritten by the
       next triangle, whose word then leaves in its place.
     - high
     - An entry is freed only when its triangle is culled or dropped or its last stamp or beat has left.
     - ``credit`` run with output credits withheld, and an assertion in the input buffer that no occupied entry is
       written
   * - R4
     - Four-stamp triangles need two items a cycle from a group, and one assembler sends a word only every third
       cycle.
     - medium
     - One assembler per group, and the oversize port takes words round-robin. The plan states the mix for which the
       rate holds.
     - ``oversize`` run, which prints its rate, and ``workload``, which states its mix
   * - R5
     - A sliver of four stamps in a row was sent to the oversize port, though the paper allows it.
     - medium
     - Boxes of at most four stamps laid out 2x2, 4x1 or 1x4 leave as stamps.
     - ``msaa`` set, which covers every layout with one to four live stamps, and the model self-check
   * - R6
     - Tiles load a new configuration as the ring reaches them, about 124 gclk cycles apart, so one draw uses two
       viewports and a triangle can mix scale and offset.
     - high
     - Staging and committed registers, a ring commit, a drain and one ``cfg_apply`` pulse to every tile.
     - ``ring`` run with commits under traffic, every triangle checked against its configuration
   * - R7
     - After a gclk reset alone the tiles lose the programmed configuration or hold unknown shadows.
     - high
     - Superseded by S3: the shadows have no reset and keep their values through a gclk reset alone.
     - ``greset`` run and the four-state reset simulation
   * - R8
     - A ring reset alone corrupts a shadow load or loads reset values.
     - medium
     - A ring reset alone keeps committed registers and shadows, and clears a pending apply request before it starts.
     - ``rreset`` run with the ring reset during a commit under traffic
   * - R9
     - Credits are lost when the ends of a link leave reset in different cycles, and an outside port gets no credits
       back after a gclk reset.
     - high
     - One synchronizer per domain and equal register stages to every tile. Every sender starts at the receiver's
       depth, and the outside receivers share ``grst_n``.
     - ``greset`` and ``credit`` runs, with assertions that no credit count exceeds its depth
   * - R10
     - The bus and both lanes do not fit on M6 over an upright SRAM column.
     - high
     - Each lane runs on M6 over its own tile row. The spine height comes from a track budget on M2, M4 and M6.
     - track budget in the plan, and a global route of the top without overflow
   * - R11
     - Against an ideal outside clock, outputs launched late in the tree miss their budget, and zero-delay inputs need
       hold buffers.
     - medium
     - Budgets count from the mean clock arrival at the port registers. Hold buffers are allowed for in the top's
       cell count.
     - full sign-off timing in ``func``, hold at FF
   * - R12
     - The SRAM has a typical view only, and a 10% derate credits its reads with too little delay.
     - medium
     - The SDC derates the SRAM by the kit's cell ratios between corners, and figures that rest on it are estimates.
     - sign-off timing at SS and FF with those derates
   * - S1
     - An apply that only waits for idle tiles projects triangles still queued with the new viewport, though they
       were accepted first.
     - high
     - On an apply request both ready signals fall, both queues and all tiles drain, and only then ``cfg_apply``
       pulses.
     - ``ring`` run, in which triangles taken before the request must use the old configuration
   * - S2
     - A second commit sent while an apply is pending changes committed registers as they are loaded, so tiles load
       a mixture.
     - high
     - ``ring_ready`` stays low from a commit until its apply has finished, so no second commit reaches the tiles.
     - ``ring`` run with back-to-back commits
   * - S3
     - A ring reset during a commit leaves half the tiles committed, and a later gclk reset applies the mixture.
     - high
     - Shadows have no reset and no apply follows a gclk reset alone. Only a commit that returned, or the power-on
       commit, leads to an apply.
     - ``rreset`` run followed by a gclk reset alone
   * - S4
     - The ring and the bus have no ready. Bytes sent right after a ring reset are lost or misparsed, and a gclk
       reset clears bus returns.
     - medium
     - A ``ring_ready`` output, and bus stages without reset.
     - ``rreset`` run with a packet in the first ready cycle, and ``bus`` run across a gclk reset
   * - S5
     - The fallback of laying SRAMs down (R90) turns their transistors across the fin direction.
     - medium
     - SRAMs are placed R0, R180, MX or MY only, and the spine grows to close the track budget.
     - floorplan check in CI (macro orientation)

Revision to ten tiles
---------------------

The revision from twelve tiles to ten changed the stamp groups to 3, 2, 3 and 2 tiles, lengthened the lanes, moved
the tiles' scan wires and the lanes off the spine's horizontal tracks and shortened the spine. It was reviewed in the
same way, against the requirements and the revised plan. Each fix below is carried by the plan, and the result
column gives what the named test or run showed on the layouts of runs B15 and T6.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - V1
     - The distributor sends a triangle to an end tile in the last cycle before it stops for an apply. The triangle
       is still in the tile's last lane register while the tile reports ``cfg_idle``, so ``cfg_apply`` arrives a
       cycle after the triangle enters the tile, which then projects it with new or mixed values. The longer lanes
       of ten tiles widen this window.
     - high
     - The apply samples ``cfg_idle`` only after both lanes are empty and every tile's input credits have
       returned, as S1 requires of the queues.
     - ``ring`` run with a triangle sent to each end tile (0, 4, 5 and 9) in the cycle before the apply stops the
       distributor, every triangle checked against the configuration that the model says it saw
     - passes: the apply already waited for empty lanes and returned credits (plan, Configuration). The ring run's
       sweep made each end tile the last of its row one to four cycles before the stop in 8 commits, and every
       triangle used the configuration that the model gives. A copy whose apply waits for the queues alone fails
       it, and no copy was found that breaks the lanes' condition alone
   * - V2
     - Top wires pass over the tiles. The lanes run on M6, the triangle and oversize wires on M6 and M7, and the
       stamp wires and the tiles' scan wires on M7. The tile was signed off with nothing above M5, so the coupling
       onto the walker loop's output nets at the spine edge is seen neither by the tile's sign-off nor by flat
       timing with the tile's own parasitics, and it differs between the rows.
     - medium
     - A top routing blockage on M6 and M7 over each tile's output band, or a coupling estimate on the loop's nets
       with a tile margin that covers it, stated in the plan. The loop's slack for each instance comes from flat
       timing.
     - flat timing with the ten instances, a layout picture of the tile with the top's wires over it, and the
       coupling margin stated in the plan, which it is not yet
     - passes: the walker loop keeps +96.9 ps at SS in every one of the ten instances in flat timing, and the
       picture of tile 7 under the top's wires is committed. The lanes stayed in the spine (plan, Block). The
       coupling estimate of release 1.1 (integration notes, runs T7 and B26) leaves the loop +75.3 ps at SS, the
       tile's input hold +15.3 ps and its inner hold +5.0 ps at FF, with the block's wires switching against them
   * - V3
     - The spine was sized by area alone. The 18 SRAMs in a row are about 150 um wide, more than the middle third
       of the block, so the bus passes SRAMs between its stages, where M6 holds about 490 tracks after straps
       against the bus's 530.
     - medium
     - The spine's height is the larger of its 52% area figure and a track count through the worst SRAM column,
       within the die area of the specification (a spine of at most about 68 um). The bus stays in the spine.
     - the spine's track budget in the plan, and a global route of the top with no overflow, whose congestion map is
       committed
     - passes, with a deviation: the budget is in the plan, and the top routes globally without overflow and in
       detail without violation (runs B13 and B15, map in ``doc/pictures/mtb_congestion.png``). The spine needed 86.4 um,
       not the plan's 68 um at most, and keeps the die under the specification's area by narrowing the channels
       to 5 um
   * - V4
     - The scan ports stood in two places. The port table put every chain on the west edge and the floorplan put
       each tile's chains beside the tile, and moving the tile's scan pins would contradict the tile carrying over
       unchanged.
     - medium
     - ``scan_en``, ``test_mode`` and the top's own chains on the west edge. Each tile's 64 chain ports on the
       north or south edge beside it, reaching the tile's own pins over the tile on M7 or down its channel. The
       tile's pins stay where they are.
     - floorplan and pin-side check in CI (``make floorplan-check``), and the scan shift simulation through every
       chain (``make scan-sim-top``)
     - passes: ``tile scan pins: 640 of 640`` and the scan port order in the floorplan check, and the scan shift
       simulation through all 386 chains (runs B13 and B15)
   * - V5
     - Two rows of five 1:2 tiles are 386.8 x 274.3 um before the spine is added. A 3:2 block at the planned height
       would need about 508 um of width, which exceeds the die area of the specification.
     - low
     - The deviation from 3:2 follows from the tile count that the specification accepts, and the README and the
       integration notes state it with its reason. The notes also state that the bus ports sit lower on the west
       and east edges with the shorter spine.
     - the README and the integration notes
     - passes: the plan, the README and the integration notes state the aspect of 1.00:1 and its reason

Revision for release 1.1
------------------------

Release 1.1 set out to shrink the spine by changing what crosses the SRAM columns. The plan's revision for it was
reviewed against the budgets before any layout, and each fault below names the test or run that answers it. The
result column refers to the runs of release 1.1 in ``runs/runs.rst`` (B16 to B23) and to the clean-checkout run of
the release.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - W1
     - The oversize path moves into its group. With one 320-bit oversize port in the middle of the north edge,
       finished words from the outer groups would run along the spine, about 642 wires across a triangle queue
       column against about 260 for beats.
     - high
     - The assemblers and the port's round robin stay together below the oversize pins, and each collector sends
       its beats there. Only the collectors and stamp queues stand in their groups.
     - cut table by unit at global route with the beats counted, and the oversize run of the locked bench
     - passes: the assemblers stand in the middle and the beats cross at 182 to 242 wires a cut in B18, while the
       assemblers' wires to the port are at most 66 at any cut, so no finished word runs along the spine. The
       locked bench, which the tile's sign-off runs, passes its oversize run
   * - W2
     - A lane over a tile row has no layer to drop on. Every lane bit returns to the spine on M7 for each lane
       register and repeater, about 642 jogs over tile 7, where M7 also carries the triangle, oversize and scan
       wires.
     - high
     - A lane leaves the spine only where its drops fit in the M7 left over. The coupling estimate also covers
       hold at FF on the tile's port paths.
     - M7 count per tile before such a run, detailed route of the band, and the coupling estimate for setup at SS
       and hold at FF
     - M7 count and band route not run, because no lane left the spine (both lanes stay held to M4 to M7). The
       coupling estimate was run on the release layout (integration notes) and keeps every check positive: the
       walker loop +75.3 ps at SS and the hold of the tile's port paths +15.3 ps at FF in the worst instance
   * - W3
     - Every SRAM column carries the bus and both lanes, 1,172 wires, so at 58.32 um about 350 tracks are left
       for everything else.
     - high
     - The spine's height is set by the column with the most wires, and each attempt is judged by that count.
     - cut table at global route for each attempt, with the count at the worst SRAM column
     - done, and the fault stands: every attempt has its cut table (``runs/excerpts/cuts_b15.txt`` to
       ``cuts_b19.txt``). The bus and the lanes take 916 of the 2,080 wires at B18's worst column. 73.44 um routed
       clean, but the ECO's repairs on it could not be routed over the full SRAM row, so the spine stays at 86.40 um
   * - W4
     - At 58.32 um the band between the SRAM halo and each tile row is 11.28 um, less than the lane registers'
       12.96 um band.
     - medium
     - Before a spine under 60 um is tried, the lane registers and the ``tin_data`` pins beside tiles 2, 3, 6 and 7
       are shown to route in the band.
     - detailed route of that band before the full attempt
     - not needed: no spine under 66.96 um was tried, and at 73.44 um the band is 18.84 um
   * - W5
     - The top's chains run from ports on the west edge east and back, 132 wires through every SRAM column.
     - medium
     - The top's chains are stitched in stripes inside one tile column each, with their ports on the south edge
       beside that column. ``scan_en`` and ``test_mode`` stay west.
     - scan shift through all 386 chains on the final layout, and the pin-side check
     - passes: the floorplan check's ``top chains in columns`` holds every top chain inside its column with its
       ports, and fails on release 1.0's west-edge chains. The chains took 3.5% of the wire out of the spine (B16
       against B17). The scan shift on the release's layout is in the README

Revision for release 1.2
------------------------

Release 1.2 signs off the smallest spine that closes with the repairs moved ahead of detailed routing. A review of
the plan's first revision, which also served each lane to one half of the block, found the faults below. The result
column refers to the runs of release 1.2 in ``runs/runs.rst`` (B27 onwards).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - X1
     - Lanes by half hardly moves the worst column: at B18's worst column the lanes counted 430, since part of
       each ran on M6 over its own row's edge, and the column would carry about 1,974 wires. The lane serving
       tile 7 would also run west of the distributor.
     - high
     - Lanes by half is withdrawn. The 52% stays open with the count as its cause, and the spine is the smallest
       that closes. Nothing under 70 um is tried until the plan names further groups to move.
     - cut table of the release layout at global route, worst column, cited in the pending row with the runs of
       the other moves
     - done, and the fault stands: the release layout's cut table (B34, 86.40 um) puts 2,331 wires at its worst
       SRAM column (193.8 um), and the 73.44 um layouts 2,040 and 2,041 (B27, B31). The pending row cites these
       counts with the runs of the moves tried (B10, B17 and B18, B19), and lanes by half was not built
   * - X2
     - The early repairs aim at the wrong cause: the routed ECO's hold endpoints came from its own margins, not
       from detours, and a slew repair of all global routes took 42,000 buffers and failed.
     - high
     - Hold is repaired at the clock tree and global route to the ECO's margins, slew is tightened at placement
       only on the nets that detoured in B18, a track reserve is kept at the worst column, and the routed ECO has
       a ceiling on the cells it adds and the nets it reroutes.
     - the 73.44 um layout rebuilt with these repairs, its ECO routed clean, with its size in the run record
     - done, the ECO's part passes and the spine does not close: the 73.44 um layout with these repairs routed
       clean and its ECO of 252 cells and 605 nets routed clean (B31), against B18's 533 cells and 2,716
       violations. Its routes left queue 0's read data 22.7 ps short of setup before the ECO and 69.8 ps after
       the ECO's full route, so the release keeps 86.40 um, where the same flow's ECO took 29 cells and 68 nets
       (B34)
   * - X3
     - Lane branches across the spine are invisible to the cut table, and would load queue 0's SRAM columns.
     - high
     - Withdrawn with X1. A later move that sends wires across the spine counts them per gcell first.
     - none while no lane crosses the spine
     - not run: no lane crosses the spine in release 1.2
   * - X4
     - The longer lane paths of lanes by half had no timing budget.
     - medium
     - Withdrawn with X1.
     - none while the lanes stay by row
     - not run: the lanes stay by row

Revision for release 1.3
------------------------

Release 1.3 adds ``cull_count`` and ``oversize_count`` to each tile's ring node as a functional ECO on release 1.2's
routed tile, with the top's layout unchanged. A review of the plan for it found the faults below. The result column
refers to the release run of release 1.3 (runs T10 and B36 in ``runs/runs.rst``) and to the project's checks on
its layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - Y1
     - A count of one tile has nothing to compare against: which tile takes a triangle depends on credits, and a
       cull leaves no output that names its tile.
     - medium
     - The testbench checks the sum of each count over the ten tiles against the model's total.
     - the patched testbench's count checks after every vector set, seen to fail on a count off by one
     - done: the testbench sums all three counts over the ten tiles after every set, and with every ring node's
       ``cull_count`` reading one over its count all twelve runs fail (the [[fault]] of both ECO configurations,
       which passed in T10 and B36)
   * - Y2
     - A read that meets a gclk reset can return a value the count never held, since the reset clears the whole
       Gray word in one edge (0x0001_8000 to 0 can be taken as 0x0001_0000, which decodes to 131,071).
     - medium
     - The interface states the window, the first five ``rclk`` edges at the tile after the reset's assertion, in
       which a read of any of the three counts is undefined, and the testbench reads outside it.
     - the reset-alone runs, with a read in the first ring cycle after each reset ends
     - done: the greset, rreset and poweron runs read every count outside the window after an idle reset, and
       one count in the first ring cycle after each reset ends; the testbench fails any count read that could
       fall inside the window
   * - Y3
     - New registers on the nearest leaf land on a gated leaf and count only on an apply, and extra sinks move an
       existing leaf's arrival.
     - medium
     - New registers hang on new leaf buffers fed from the free-running branch of their own clock, and no existing
       leaf takes a load.
     - equivalence of the ECO'd netlist, the patched testbench, and the skew of the tile's registers before and
       after in the run record
     - done: 16 new leaf buffers on free-running nets, no existing leaf loaded; the ECO'd netlist equals the
       patched RTL (``make eco-equiv-tile`` and sign-off's equiv and rtl); gclk arrival at the registers spans
       211.8 to 241.5 ps at SS against 210.5 to 235.3 ps before, rclk 189.0 to 213.0 ps against 185.8 to 188.9 ps
   * - Y4
     - Hold where the ECO works is neither repaired nor estimated again, and an existing register whose clock moves
       has no changed net.
     - medium
     - Hold is repaired to the tile's 10 ps on every endpoint whose clock or data the ECO moved, and the coupling
       estimate runs on the changed layouts.
     - ECO sign-off at both levels, flat timing at FF and the coupling estimate on the changed layouts
     - done: 23 moved endpoints buffered, and every moved endpoint at 10.2 ps or more after the routes, in
       sign-off's timer on the flow's extraction; sign-off's own hold +9.1 ps at the tile (``u_ring_node.shadow[63]``
       from its scan input, +9.2 ps in T8, which the ECO's list read as unchanged) and +10.7 ps at the block; flat
       hold at FF +10.0 ps; with the coupling estimate +4.8 ps inside the tile and +16.8 ps from its inputs
   * - Y5
     - Every mutant of the changed RTL cannot be killed: a run offers under 1,024 triangles a tile, so bits 10 to 31
       of each count never toggle.
     - low
     - Survivors of the changed RTL get better tests where a run reaches them, and those on unreachable count bits
       are listed with that reason and stay within the bars.
     - the ECO configurations' mutants check, with its survivors listed
     - done: 29 of 30 and 18 of 20 caught at the tile, 29 of 30 and 16 of 20 at the block; the one survivor in
       the changed RTL holds bit 29 of ``cull_count`` at 0, which no run reaches, and the others are release 1.2's
       four

Revision for release 2.0
------------------------

Release 2.0 builds both levels from the sources again, with release 1.3's change in the RTL, the count registers
behind a clock gate and spare cells at both levels. A review of the plan for it found the faults below. The result
column refers to the release run of release 2.0 (runs T12 and B38 in ``runs/runs.rst``) and to the project's
checks on its layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - Z1
     - A gated count never sees its reset. The counts reset synchronously and the outcome pulses are held at 0
       during a gclk reset, so a gate enabled by the pulses alone gives no edge in a reset: a gclk reset alone
       leaves a count at its value, and at power-on the counts stay unknown in the four-state run.
     - high
     - The gate is enabled by the outcome pulses or by the gclk reset.
     - the locked testbench's reset-alone and power-on runs with their count reads, the four-state run, gate-level
       simulation, and faults of a gate without the reset term and without the cull pulse
     - done: the gate's enable is the three pulses or ``!grst_n`` (``rtl/mtb_ring_node.sv``); the locked testbench
       passed its 12 runs, greset, rreset and poweron with their count reads among them, at both levels, and on
       the synthesized and final netlists from three random starts and from all ones (bench, gatesim 24 of 24 in
       T12 and B38); the four-state run passed at both levels; a gate without the reset term and one without the
       cull pulse each failed the bench (faults, T12; the first also at B38); the enable check is met in both modes
       at SS and FF, worst setup +124.6 ps and hold +111.7 ps (``make count-gate-report``)
   * - Z2
     - The tile's floorplan derives the die from the cell area at 58%, and the counts' area steps it to 69.39 x
       138.78 um, over the locked tile and block areas.
     - medium
     - The floorplan fixes the die at 68.58 x 137.16 um and reports the starting utilization against 58 +- 2
       points; the one floorplan change.
     - the tile's floorplan and targets checks, and sign-off's die area at both levels
     - done: die 68.58 x 137.16 um with a starting utilization of 59.4% against 58 +- 2 points (floorplan and
       targets checks); die area 9,406.4 um2 at the tile and 134,856 um2 at the block, within the locked goals
       (T12, B38)
   * - Z3
     - A dont_touch spare flop stops the clock tree builder, a tied clock gives the scan stitcher an empty domain,
       and spares placed after stitching fail the project's scan checks as flops off every chain with SE not on
       ``scan_en``.
     - medium
     - Spare flops are scan flops without dont_touch, kept by their ``spare_`` names, tied and on no chain; the
       project's scan checks leave out ``spare_*`` with the reason written.
     - the flow through the clock tree at both levels, the floorplan and scan shift checks, and the exclusion
       seen to fail once on a spare flop that is not named ``spare_``
     - done: both levels went through the clock tree with their spare flops untouched (32 in the tile, 38 in
       the spine), which stand in no tree; the floorplan check left them out and found every other scan flop on a
       chain, the scan shift passed through every chain (229 to 273 flops in the tile, 126 to 276 in the block);
       the check failed on a spare flop renamed ``extra_`` (fault ``floorplan-spare-name``), and the floorplan
       stage on a tied-clock flop not named ``spare_`` (``make tile-faults``)
   * - Z4
     - The 0.4 mW target for the counts was not derived, and a difference of totals between two implementations
       is lost in the noise of a new layout.
     - medium
     - The target is set from a split of T8 and T10 by instance and stated before the change, and release 2.0
       measures the counts by instance from sign-off's instance power.
     - the power split of T8, T10 and the release run in the run record
     - done: counts 0.0475 mW in T8 and 0.3023 mW in T10; target 0.04 mW a tile stated in commit 7b6581a
       before any release 2.0 layout; 0.0322 mW in T12, by instance from sign-off's instance power
